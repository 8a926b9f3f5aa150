# times in ps, loads in fF

# clocks
create_clock -name clk -period 678.168 [get_ports clk]
create_clock -name clk_cfg -period 1356.336 [get_ports clk_cfg]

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
# functional operation holds scan shift off, so scan paths are timed in the shift mode only
if {![info exists ::cfr_scan_free] || !$::cfr_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set cfg [at_mean_arrival clk_cfg]
set clk_period 678.168
set cfg_period 1356.336

# grid stream
set grid_in [get_ports {grid_tdata[*] grid_tvalid grid_tlast}]
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] $grid_in
set_input_delay {*}$core -min 0 $grid_in
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports grid_tready]
set_output_delay {*}$core -min 0 [get_ports grid_tready]

# coefficient stream
set coef_in [get_ports {coef_tdata[*] coef_tvalid coef_tlast}]
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] $coef_in
set_input_delay {*}$core -min 0 $coef_in
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports coef_tready]
set_output_delay {*}$core -min 0 [get_ports coef_tready]

# output stream
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set out_ports [get_ports {out_tdata[*] out_tid[*] out_tvalid out_tlast}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $out_ports
set_output_delay {*}$core -min 0 $out_ports

# register port
set cfg_in [get_ports {cfg_awaddr[*] cfg_araddr[*] cfg_awvalid cfg_wvalid cfg_bready cfg_arvalid cfg_rready cfg_wdata[*] cfg_wstrb[*]}]
set_input_delay {*}$cfg -max [expr {0.50 * $cfg_period}] $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid cfg_bresp[*] cfg_rresp[*] cfg_rdata[*] cfg_irq}]
set_output_delay {*}$cfg -max [expr {0.40 * $cfg_period}] $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# scan ports
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
if {[info exists ::cfr_scan_free] && $::cfr_scan_free} {
  set_input_delay {*}$core -max [expr {0.10 * $clk_period}] [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# resets
# both resets assert asynchronously and are released through two synchronizer flops,
# so only the wire from the port to those flops is bounded
set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}]
# the synchronizers take care of release, so the resets carry no hold check
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
