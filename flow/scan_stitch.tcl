source flow/settings.tcl
open_stage 6_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set lockup [$db findMaster DLLx1_ASAP7_75t_L]

# the clock port behind a pin, through buffers, inverters and clock gates
proc root {net} {
  global roots
  if {[info exists roots($net)]} { return $roots($net) }
  set found ""
  foreach bterm [$net getBTerms] { set found [$bterm getName] }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set found [root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { set found [root [$input getNet]] }
        }
      }
    }
  }
  set roots($net) $found
  return $found
}

# x and y on a Hilbert curve of 1024 by 1024 cells
proc hilbert {x y} {
  set d 0
  for {set s 512} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} { set x [expr {1023 - $x}]; set y [expr {1023 - $y}] }
      lassign [list $y $x] x y
    }
  }
  return $d
}

set die [$block getDieArea]
set scale [expr {1023.0 / max([$die dx], [$die dy])}]
proc position {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# scan flops by clock
set flops(clk) {}
set flops(clk_cfg) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} { error "[plain [$inst getName]] is clocked from '$clock'" }
  lassign [position $inst] x y
  lappend flops($clock) [list [hilbert [expr {int($x * $scale)}] [expr {int($y * $scale)}]] $x $y $inst]
}
set total [expr {[llength $flops(clk)] + [llength $flops(clk_cfg)]}]
set length [expr {int(ceil(double($total) / $scan_chains))}]

# the register bank's chain is topped up with the core flops nearest its last flop, behind a lockup latch
set cfg_order [lmap entry [lsort -integer -index 0 $flops(clk_cfg)] { lindex $entry 3 }]
set cfg_chains [expr {int(ceil(double([llength $cfg_order]) / $length))}]
set top_up [expr {$cfg_chains * $length - [llength $cfg_order]}]
set core_flops [lsort -integer -index 0 $flops(clk)]
set chains {}
if {$top_up > 0} {
  lassign [position [lindex $cfg_order end]] cx cy
  set ranked [lsort -real -index 0 [lmap entry $core_flops {
    lassign $entry d x y inst
    list [expr {hypot($x - $cx, $y - $cy)}] $inst
  }]]
  set extra {}
  foreach entry [lrange $ranked 0 [expr {$top_up - 1}]] { dict set extra [lindex $entry 1] 1 }
  set core_flops [lmap entry $core_flops { if {[dict exists $extra [lindex $entry 3]]} continue; set entry }]
  set extra_order [lmap entry [lsort -integer -index 0 [lmap inst [dict keys $extra] {
    lassign [position $inst] x y
    list [hilbert [expr {int($x * $scale)}] [expr {int($y * $scale)}]] $inst
  }]] { lindex $entry 1 }]
} else {
  set extra_order {}
}
set core_order [lmap entry $core_flops { lindex $entry 3 }]

set core_chains [expr {$scan_chains - $cfg_chains}]
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
set cfg_all [concat $cfg_order $extra_order]
for {set chain 0} {$chain < $cfg_chains} {incr chain} {
  lappend chains [lrange $cfg_all [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

# a chain may not end on a reset synchronizer's flop, nor on a register file entry, whose output
# is a read net that must stay inside the fence: the last other flop moves to the end
set end_barred {(^|\.)(u_rst_|u_coef_rf\.)}
set chains [lmap chain $chains {
  set names [lmap inst $chain { plain [$inst getName] }]
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [regexp $end_barred [lindex $names $index]]} { incr index -1 }
  if {$index < 0} { error "chain of [llength $chain] flops has no flop that may end it" }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}
proc new_cell {master name near} {
  set inst [odb::dbInst_create $::block $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  return $inst
}
proc output_net {inst term} {
  set net [[$inst findITerm $term] getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_[plain [$inst getName]]_$term"]
    [$inst findITerm $term] connect $net
  }
  return $net
}

# stitch: scan_in, then each flop's SI from the one before (inverted, as SDF has QN only), then scan_out
set report [open $build/reports/scan_chains.txt w]
set latches 0
set inverters 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan port $index missing" }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in_$index"]
    $in_term connect $net
  }
  set previous ""
  puts $report "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    set clock [root [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $clock ne [root [[$previous findITerm CLK] getNet]]} {
      set latch [new_cell $lockup "scan_lockup_$index" $previous]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [new_net "scan_lockup_${index}_q"]
      [$latch findITerm Q] connect $net
      puts $report "  lockup [plain [$latch getName]] [root [[$previous findITerm CLK] getNet]]"
      incr latches
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    puts $report "  flop [plain [$inst getName]] $clock"
    set net [output_net $inst QN]
    set previous $inst
  }
  # an odd chain gets an inverter at its end, so that every chain shifts without inversion
  if {[llength $chain] % 2} {
    set cell [new_cell $inverter "scan_out_inverter_$index" $previous]
    [$cell findITerm A] connect $net
    set net [new_net "scan_out_${index}_inverted"]
    [$cell findITerm Y] connect $net
    puts $report "  inverter [plain [$cell getName]]"
    incr inverters
  }
  set old [$out_term getNet]
  $out_term disconnect
  $out_term connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] { if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads } }
    if {!$loads} {
      foreach driver $drivers { if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver } }
      odb::dbNet_destroy $old
    }
  }
}
close $report
set sizes [lmap chain $chains { llength $chain }]
puts "scan: [llength $chains] chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops, $latches lockup latches, $inverters end inverters"

save_stage 7_scan_stitch
