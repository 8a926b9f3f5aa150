name,figure,value
cfr,bench_symbol_cycles,25190
cfr,cell_area_um2,28174.7
cfr,core_area_um2,84866.8
cfr,die_area_um2,87454.3
cfr,excepted_endpoints,16
cfr,exceptions,6
cfr,hold_slack_ns,0.008956
cfr,max_delays_ns,0.6
cfr,period_ns,0.678168
cfr,power_mw,170.151
cfr,setup_slack_ns,0.020646
cfr,synth_cells,147763
cfr,timed_endpoints,127829
cfr,wire_length_um,980034
