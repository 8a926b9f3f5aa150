source flow/settings.tcl
set ::clock_tree_built 1
open_stage 10_route_global {ss ff}
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/10_route_global.guide

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

set report [open $build/reports/route_detail_summary.txt w]
puts $report "antenna_violations [check_antennas -report_file $build/reports/antenna_route_detail.txt]"
close $report

write_verilog $build/11_route_detail.v
save_stage 11_route_detail
