# the nets whose pins the patch changed are routed again; every other wire of release 1.0 stays
source flow/settings.tcl
set ::clock_tree_built 1
open_stage 1_patch {ss ff}
set block [ord::get_db_block]
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }

set fd [open $build/reports/eco_nets.txt]
set names [lsort -unique [split [string trim [read $fd]] \n]]
close $fd

global_route -start_incremental
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name of the patch is not in the layout" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental -verbose -congestion_report_file $build/reports/congestion_eco.rpt
puts "eco: [llength $names] nets to route, $cleared of them with wires cleared"

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

set report [open $build/reports/route_detail_summary.txt w]
puts $report "nets_rerouted [llength $names]"
puts $report "antenna_violations [check_antennas -report_file $build/reports/antenna_route_detail.txt]"
close $report

save_stage 2_route
