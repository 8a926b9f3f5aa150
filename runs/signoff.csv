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
cfr-eco1,bench_symbol_cycles,25190
cfr-eco1,cell_area_um2,28222.3
cfr-eco1,core_area_um2,84866.8
cfr-eco1,die_area_um2,87454.3
cfr-eco1,excepted_endpoints,16
cfr-eco1,exceptions,6
cfr-eco1,hold_slack_ns,0.008956
cfr-eco1,max_delays_ns,0.6
cfr-eco1,period_ns,0.678168
cfr-eco1,power_mw,170.192
cfr-eco1,setup_slack_ns,0.01686
cfr-eco1,synth_cells,148326
cfr-eco1,timed_endpoints,128069
cfr-eco1,wire_length_um,985017
cfr-eco2,bench_symbol_cycles,25190
cfr-eco2,cell_area_um2,28251.9
cfr-eco2,core_area_um2,84866.8
cfr-eco2,die_area_um2,87454.3
cfr-eco2,excepted_endpoints,16
cfr-eco2,exceptions,6
cfr-eco2,hold_slack_ns,0.008956
cfr-eco2,max_delays_ns,0.6
cfr-eco2,period_ns,0.678168
cfr-eco2,power_mw,170.237
cfr-eco2,setup_slack_ns,0.012969
cfr-eco2,synth_cells,148265
cfr-eco2,timed_endpoints,128247
cfr-eco2,wire_length_um,987411
