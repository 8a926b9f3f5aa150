# timing of the patched layout on extracted wires at SS, TT and FF, repaired with the cells of the
# start held as they are: only new cells are sized, and new buffers are placed around the rest
source flow/settings.tcl
set ::clock_tree_built 1
open_stage 2_route {ss tt ff}
set block [ord::get_db_block]
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_slack {file title} {
  set report [open $file a]
  puts $report "$title setup_wns_ps [format %.1f [sta::worst_slack -max]] setup_tns_ps [format %.1f [sta::total_negative_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]] hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  close $report
}
set summary $build/reports/eco_summary.txt
file delete $summary
file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt

# cells of the start: every one that the patch did not bring in
set fd [open $build/reports/eco_patch.txt]
set new_cells [dict create]
foreach line [split [read $fd] \n] {
  if {[lindex $line 0] eq "new"} { dict set new_cells [lindex $line 1] 1 }
}
close $fd
set held {}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [plain [$inst getName]]]} continue
  lappend held $inst
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}
foreach inst $held { $inst setDoNotTouch 1 }

# nets of the start too, but for those whose pins the patch changed: repair then pads and buffers
# only the patch's own paths, and no path of release 1.0 takes a hold buffer for a few tenths of a
# picosecond that a new extraction reads differently
set fd [open $build/reports/eco_nets.txt]
set patch_nets [dict create]
foreach name [split [string trim [read $fd]] \n] { dict set patch_nets $name 1 }
close $fd
# a flop of the start whose clock net took new sinks, directly or through a clock gate on that net,
# arrives a little later, so its own data and scan inputs are repaired too
foreach name [dict keys $patch_nets] {
  set clock_nets [list [$block findNet $name]]
  foreach iterm [[lindex $clock_nets 0] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} { lappend clock_nets $gated }
    }
  }
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[$inst getMaster] getName]]} continue
      if {[dict exists $new_cells [plain [$inst getName]]]} continue
      foreach pin {D SI} {
        set input [[$inst findITerm $pin] getNet]
        if {$input ne "NULL"} { dict set patch_nets [$input getName] 1 }
      }
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $patch_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco: [llength $held] cells and [llength $held_nets] nets held"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack $summary extracted
report_checks -path_delay min_max -group_path_count 5 -format end -digits 1 > $build/reports/eco_before.txt

# release 1.0's setup margin; hold 1 ps over release 1.0's 10 ps, since sign-off read hold about 1 ps
# under the flow there, and only the patch's paths take it
set eco_setup_margin 3
set eco_hold_margin 11
set eco_route_args [list -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
set eco_extract_args [list -ext_model_file $platform/rcx_patterns.rules]
hook repair

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack $summary repaired
set report [open $summary a]
puts $report "antenna_violations [check_antennas -report_file $build/reports/antenna_eco.txt]"
close $report
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_timing.txt

dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
foreach inst $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
write_verilog $build/3_repair.v
save_stage 3_repair
