source flow/settings.tcl
open_stage 2_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set width [dbu [$die xMax]]
set height [dbu [$die yMax]]

proc bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap term [$::block getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

# pins go evenly over the parts of the span that no flush memory covers
proc spread {names edge from to {keep_out {}}} {
  set pieces [list [list $from $to]]
  foreach cover $keep_out {
    lassign $cover low high
    set cut {}
    foreach piece $pieces {
      lassign $piece start end
      if {$high <= $start || $low >= $end} { lappend cut $piece; continue }
      if {$low > $start} { lappend cut [list $start $low] }
      if {$high < $end} { lappend cut [list $high $end] }
    }
    set pieces $cut
  }
  set free 0.0
  foreach piece $pieces { set free [expr {$free + [lindex $piece 1] - [lindex $piece 0]}] }
  set step [expr {$free / max([llength $names], 1)}]
  set along [expr {$step / 2}]
  foreach name $names {
    set offset $along
    foreach piece $pieces {
      lassign $piece start end
      if {$offset <= $end - $start} break
      set offset [expr {$offset - ($end - $start)}]
    }
    set at [expr {$start + $offset}]
    switch $edge {
      north { place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $at $::height] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $at 0] -force_to_die_boundary }
      west { place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0 $at] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $::width $at] -force_to_die_boundary }
    }
    set along [expr {$along + $step}]
  }
}

# edges of the memory blocks, from the floorplan report
set report [open $build/reports/macros.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^column_(\w+)_x_um (\S+)} $line -> column x]} { set column_x($column) $x }
  if {[regexp {^macro (grid0|grid5) \S+ \S+ (\S+) (\S+) (\S+) (\S+)} $line -> role lx ly ux uy]} { set top($role) $uy }
  if {[regexp {^macro \S+ \S+ \S+ (\S+) (\S+) (\S+) (\S+)} $line -> lx ly ux uy]} { lappend memories [list $lx $ly $ux $uy] }
}
close $report

# a memory flush with the north or south core edge leaves only the margin beside it, too thin for
# the horizontal wires that a pin over it needs, so those pins keep clear of it and of its pin halo
set north_keep_out {}
set south_keep_out {}
foreach memory $memories {
  lassign $memory lx ly ux uy
  set cover [list [expr {$lx - $halo_pin}] [expr {$ux + $halo_pin}]]
  if {$uy > $height - $core_margin - $channel_min} { lappend north_keep_out $cover }
  if {$ly < $core_margin + $channel_min} { lappend south_keep_out $cover }
}
set middle [expr {$width / 2}]
set gap 1.0

# clocks and resets at the north centre
spread {clk clk_cfg rst_n rst_cfg_n} north [expr {$middle - 2 * $gap}] [expr {$middle + 2 * $gap}]

# register port west of them, coefficient stream east of them
spread [bits {cfg_*}] north $column_x(lane0) [expr {$middle - 2 * $gap}] $north_keep_out
spread [bits {coef_*}] north [expr {$middle + 2 * $gap}] $column_x(lane1) $north_keep_out

# grid stream west and output stream east, above the grid memories
spread [bits {grid_*}] west [expr {$top(grid0) + $halo_pin}] [expr {$height - $core_margin}]
spread [bits {out_*}] east [expr {$top(grid5) + $halo_pin}] [expr {$height - $core_margin}]

# scan south, under the logic between the grid memories
spread [bits {scan_*}] south $column_x(lane0) $column_x(grid_east) $south_keep_out

set placed 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] { if {[$pin getPlacementStatus] ne "NONE"} { incr placed } }
}
if {$placed != [llength [$block getBTerms]]} { error "$placed of [llength [$block getBTerms]] ports placed" }

save_stage 3_pins
