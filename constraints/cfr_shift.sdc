# times in ps, loads in fF

# clocks
# the tester drives both clock ports at 200 MHz, in phase
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# the two clock ports may be 30 ps apart at the macro boundary
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 50 -from [get_clocks clk_cfg] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 38 -from [get_clocks clk_cfg] -to [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have typical views only
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# test mode
# scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set cfg [at_mean_arrival clk_cfg]
set period 5000

# scan ports
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester during shift
set core_in [get_ports {grid_tdata[*] grid_tvalid grid_tlast coef_tdata[*] coef_tvalid coef_tlast out_tready}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {grid_tready coef_tready out_tdata[*] out_tid[*] out_tvalid out_tlast}]
set_output_delay {*}$core -max [expr {0.40 * $period}] $core_out
set_output_delay {*}$core -min 0 $core_out
set cfg_in [get_ports {cfg_awaddr[*] cfg_araddr[*] cfg_awvalid cfg_wvalid cfg_bready cfg_arvalid cfg_rready cfg_wdata[*] cfg_wstrb[*]}]
set_input_delay {*}$cfg -max [expr {0.40 * $period}] $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid cfg_bresp[*] cfg_rresp[*] cfg_rdata[*] cfg_irq}]
set_output_delay {*}$cfg -max [expr {0.40 * $period}] $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# resets
# both resets assert asynchronously and are released through two synchronizer flops,
# so only the wire from the port to those flops is bounded
set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}]
# the synchronizers take care of release, so the resets carry no hold check
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
