source flow/settings.tcl
open_stage 8_place {ss ff}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are estimated on M5, not at the platform's resistive default
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc report_slack {file title} {
  set report [open $file a]
  puts $report "$title setup_wns_ps [format %.1f [sta::worst_slack -max]] setup_tns_ps [format %.1f [sta::total_negative_slack -max]] hold_wns_ps [format %.1f [sta::worst_slack -min]] hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  close $report
}
set summary $build/reports/cts_summary.txt
file delete $summary
report_slack $summary ideal

# unit gates beside the root at the core centre
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gates {}
foreach inst [$block getInsts] {
  foreach pattern $unit_gates {
    if {[string match $pattern [plain [$inst getName]]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
}
if {[llength $gates] != 6} { error "expected 6 unit clock gates, found [llength $gates]" }
set offset 0
foreach inst $gates {
  $inst setLocation [expr {$centre_x + $offset}] $centre_y
  $inst setPlacementStatus PLACED
  incr offset [um 1.0]
}
detailed_placement
foreach inst $gates {
  puts [format "unit gate %s at %.2f %.2f" [plain [$inst getName]] [dbu [lindex [$inst getLocation] 0]] [dbu [lindex [$inst getLocation] 1]]]
}

proc add_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

detailed_placement

# memory clock pins leave the net while the tree is built, so the builder gives them no tree of their own
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins off the tree: [llength $memory_clocks]"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew -no_inverters

# leaf nets of the tree below a net: those that drive registers, else any that drive no buffer
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} { lappend leaves {*}[tree_leaves [$out getNet]] }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers} { lappend leaves [list $net 1] } elseif {!$buffers} { lappend leaves [list $net 0] }
  return $leaves
}

# each memory gets a buffer of its own beside the leaf buffer nearest to it, fed from that leaf's parent,
# so it loads no leaf; leaves that drive registers come first
set memory_nets {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach entry $memory_clocks {
    lassign $entry iterm name
    if {[$iterm getInst] eq $inst} { lappend pins $iterm }
  }
  if {![llength $pins]} continue
  set net [$block findNet [lindex [lsearch -inline -index 0 $memory_clocks [lindex $pins 0]] 1]]
  if {$net eq "NULL"} { error "clock net of [$inst getName] is gone after the tree" }
  lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
  set best {}
  set best_distance inf
  set best_kind 0
  foreach entry [tree_leaves $net] {
    lassign $entry leaf kind
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
    lassign [$driver getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$kind > $best_kind || ($kind == $best_kind && $distance < $best_distance)} {
      set best $driver
      set best_distance $distance
      set best_kind $kind
    }
  }
  if {$best eq {}} { error "no leaf below [$net getName] for [$inst getName]" }
  # fed a level higher than the leaf, the memory starts early and is brought up to the registers below
  set parent [[[$best getInst] findITerm A] getNet]
  set upper [$parent getFirstOutput]
  if {$upper ne "NULL" && [$upper getInst] ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set parent [[[$upper getInst] findITerm A] getNet]
  }
  set own [odb::dbNet_create $block memory_clock_$count]
  $own setSigType CLOCK
  add_buffer memory_clock_buffer_$count [[[$best getInst] getMaster] getName] $pin_x $pin_y $parent $own
  foreach iterm $pins { $iterm connect $own }
  lappend memory_nets [list $own "[[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]"]
  puts [format "memory clock %s beside leaf %s (%s), %.1f um away" [plain [$inst getName]] [plain [[$best getInst] getName]] [expr {$best_kind ? "registers" : "gates"}] [dbu $best_distance]]
  incr count
}
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# clk_cfg and the memories are balanced to the clk registers by buffer chains, since the builder
# times each tree alone and the memories stood off it
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fake* $cell]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# buffers between a net and all that it drives
proc delay_net {net count name {master {}}} {
  if {$master eq {}} { set master $::clock_delay_buffer }
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm } }
  lassign [[lindex $loads 0] getAvgXY] - x y
  set tail [odb::dbNet_create $block $name]
  $tail setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tail
  }
  set from $net
  for {set stage 0} {$stage < $count} {incr stage} {
    if {$stage == $count - 1} {
      set to $tail
    } else {
      set to [odb::dbNet_create $block ${name}_$stage]
      $to setSigType CLOCK
    }
    add_buffer ${name}_buffer_$stage $master $x $y $from $to
    set from $to
  }
}

set port_net [[$block findBTerm clk_cfg] getNet]
set gap [expr {[mean_arrival clk] - [mean_arrival clk_cfg]}]
puts [format "clk_cfg before balancing: %.1f ps ahead of clk" $gap]
delay_net $port_net 1 clk_cfg_balance_0
estimate_parasitics -placement
set rest [expr {[mean_arrival clk] - [mean_arrival clk_cfg]}]
set step [expr {$gap - $rest}]
puts [format "one %s adds %.1f ps" $clock_delay_buffer $step]
# a chain adds a little more a stage than its first buffer, so most of it goes in at once and the rest one by one
delay_net $port_net [expr {int(0.8 * $rest / $step)}] clk_cfg_balance_1
set round 2
estimate_parasitics -placement
set gap [expr {[mean_arrival clk] - [mean_arrival clk_cfg]}]
while {$gap > $step / 2 && $round < 12} {
  delay_net $port_net 1 clk_cfg_balance_$round
  incr round
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk] - [mean_arrival clk_cfg]}]
}
puts [format "clk_cfg after balancing: %.1f ps ahead of clk" $gap]

set target [mean_arrival clk]
foreach entry $memory_nets {
  lassign $entry net pin
  set round 0
  set early [expr {$target - [get_property [get_pins $pin] arrival_max_rise]}]
  while {$early > $step / 2 && $round < 12} {
    set name [$net getName]_delay_$round
    # memory clock pins load a small buffer heavily, so the chain ends in a strong one
    delay_net $net 1 $name $memory_delay_buffer
    set net [$block findNet $name]
    incr round
    estimate_parasitics -placement
    set early [expr {$target - [get_property [get_pins $pin] arrival_max_rise]}]
  }
  puts [format "memory clock %s %.1f ps ahead of the registers after %d buffers" [plain $pin] $early $round]
}
detailed_placement
estimate_parasitics -placement
report_slack $summary tree
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $build/reports/cts_tree_ends.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $build/reports/cts_tree_ends.txt

hook repair
hook repair_clocked
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_slack $summary setup

# scan_en stays free (cfr_scan_free), so shift paths through open gates get hold repair too
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slack $summary hold

set out $build/reports/cts_timing.txt
report_clock_skew > $out
report_clock_latency >> $out
report_design_area >> $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $out

write_verilog $build/9_cts.v
save_stage 9_cts
