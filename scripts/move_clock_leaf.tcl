source flow/settings.tcl
set stage $::env(CFR_STAGE)
set moved_build $::env(CFR_MOVED_BUILD)
read_db $build/$stage.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the leaf buffer of clk with the most sinks (the first by name among equals), found from the
# port down through buffers and clock gates
set leaf {}
set leaf_sinks 0
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      incr sinks
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }

  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $sinks == 0 || $sinks != [llength [$net getITerms]] - 1} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  if {$sinks > $leaf_sinks || ($sinks == $leaf_sinks && [string compare [$inst getName] [$leaf getName]] < 0)} {
    set leaf $inst
    set leaf_sinks $sinks
  }
}
if {$leaf eq {}} { error "no leaf buffer found on clk" }

# new place in the leaf's own row, at least 150 um toward the wider side of the core
set distance [um 150]
lassign [$leaf getLocation] x y
set width [[$leaf getBBox] getDX]
set height [[$leaf getBBox] getDY]
set core [$block getCoreArea]
set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
set direction [expr {[$core xMax] - $x > $x - [$core xMin] ? 1 : -1}]

set blockers {}
set fill {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {$inst eq $leaf || [$box yMax] <= $y || [$box yMin] >= $y + $height} continue
  if {[string match FILL* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    lappend fill $inst
  } else {
    lappend blockers [list [$box xMin] [$box xMax]]
  }
}

# the first stretch there that holds only fill and decap cells, which are removed
set target [expr {$x + $direction * (($distance + $pitch - 1) / $pitch) * $pitch}]
while {1} {
  if {$target < [$core xMin] || $target + $width > [$core xMax]} { error "no free stretch for [plain [$leaf getName]] in its row" }
  set free 1
  foreach span $blockers {
    if {[lindex $span 0] < $target + $width && [lindex $span 1] > $target} {
      set free 0
      break
    }
  }
  if {$free} break
  incr target [expr {$direction * $pitch}]
}

# the leaf's two nets are torn up and routed again, because extraction would otherwise read
# the old wires and never see the move
global_route -start_incremental
foreach inst $fill {
  set box [$inst getBBox]
  if {[$box xMin] < $target + $width && [$box xMax] > $target} { odb::dbInst_destroy $inst }
}
$leaf setLocation $target $y

set leaf_nets {}
set before 0
foreach iterm [$leaf getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  lappend leaf_nets $net
  if {[$net getWire] ne "NULL"} {
    incr before [[$net getWire] getLength]
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

set after 0
foreach net $leaf_nets {
  if {[$net getWire] eq "NULL"} { error "[$net getName] was left without wires" }
  incr after [[$net getWire] getLength]
}
set shift [expr {abs($target - $x)}]
if {$after < $before + $shift} { error "the leaf's nets grew by [dbu [expr {$after - $before}]] um only" }
puts [format "moved %s (%s, %d sinks) by %.1f um to (%.2f, %.2f), its nets now %.1f um of wire against %.1f um" \
  [plain [$leaf getName]] [[$leaf getMaster] getName] $leaf_sinks [dbu $shift] [dbu $target] [dbu $y] [dbu $after] [dbu $before]]

file mkdir $moved_build
write_db $moved_build/$stage.odb
