# timing repair on the routed database: extracted wires at every sign-off corner, repairs, then the
# changed nets routed again by the router's incremental passes; fill comes after, in the finish stage
source flow/settings.tcl
set ::clock_tree_built 1
open_stage 11_route_detail {ss tt ff}
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_slack {file title} {
  set report [open $file a]
  puts $report "$title setup_wns_ps [format %.1f [sta::worst_slack -max]] setup_tns_ps [format %.1f [sta::total_negative_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]] hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  close $report
}
set summary $build/reports/eco_summary.txt
file delete $summary
# the last router report stands for the ECO until a round of it routes again
file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack $summary extracted
report_checks -path_delay min_max -group_path_count 5 -format end -digits 1 > $build/reports/eco_before.txt

# margins: sign-off extracts on its own and saw hold misses of up to 15 ps at each corner on run 008
set eco_setup_margin 3
set eco_hold_margin 10

# the router's own repair loop on extracted wires: with the margins above, the
# detailed route of each round into eco_drc.rpt
set eco_route_args [list -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
set eco_extract_args [list -ext_model_file $platform/rcx_patterns.rules]
hook eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack $summary repaired
set report [open $summary a]
puts $report "antenna_violations [check_antennas -report_file $build/reports/antenna_eco.txt]"
close $report
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_timing.txt

write_verilog $build/12_eco.v
save_stage 12_eco
