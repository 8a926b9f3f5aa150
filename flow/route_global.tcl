source flow/settings.tcl
set ::clock_tree_built 1
open_stage 9_cts {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }

proc report_slack {file title} {
  set report [open $file a]
  puts $report "$title setup_wns_ps [format %.1f [sta::worst_slack -max]] setup_tns_ps [format %.1f [sta::total_negative_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]] hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  close $report
}
set summary $build/reports/route_global_summary.txt
file delete $summary

# without -allow_congestion a route that overflows stops the stage
global_route -verbose -congestion_report_file $build/reports/congestion_route.rpt
estimate_parasitics -global_routing
report_slack $summary routed

hook repair
hook repair_clocked
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -verbose -congestion_report_file $build/reports/congestion_route.rpt
estimate_parasitics -global_routing
report_slack $summary repaired

# the technology LEF of ASAP7 has no antenna rules, so bridges are the only cure that could be asked for
set antennas [check_antennas -report_file $build/reports/antenna_route_global.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $build/reports/antenna_route_global.txt]
}
set report [open $summary a]
puts $report "antenna_violations $antennas"
close $report

set out $build/reports/route_global_timing.txt
report_clock_skew > $out
report_design_area >> $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $out

write_guides $build/10_route_global.guide
save_stage 10_route_global
