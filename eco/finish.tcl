# the rows filled again around the patch, and the finished database with its netlist
source flow/settings.tcl
set ::clock_tree_built 1
open_stage 3_repair {ss ff}

filler_placement $fill_cells
check_placement -verbose
global_connect

write_verilog $build/13_finish.v
save_stage 13_finish

# extraction drops the router's patches, so it comes after the database is written
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set out $build/reports/finish_timing.txt
set report [open $out w]
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]] setup_tns_ps [format %.1f [sta::total_negative_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]] hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $report
report_clock_skew >> $out
report_clock_latency >> $out
report_design_area >> $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $out
