source flow/settings.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [dbu [$core xMin]]
set y0 [dbu [$core yMin]]
set x1 [dbu [$core xMax]]
set y1 [dbu [$core yMax]]
set height [expr {$y1 - $y0}]

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# macros by role, from instance names and masters
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [plain [$inst getName]]
  switch -regexp -matchvar match -- $name {
    {u_grid_mem\[(\d)\]} { set role grid[lindex $match 1] }
    {u_acc_cur\[(\d)\]} { set role cur[lindex $match 1] }
    {u_acc_cum\[(\d)\]} { set role cum[lindex $match 1] }
    {u_coef_mem} { set role coef }
    {u_lane\[(\d)\].*u_delay256} { set role d256_[lindex $match 1] }
    {u_lane\[(\d)\].*u_delay128} { set role d128_[lindex $match 1] }
    default { error "macro $name ($master) has no place in the floorplan" }
  }
  set memory($role) $inst
}
foreach role {grid0 grid1 grid2 grid3 grid4 grid5 cur0 cur1 cum0 cum1 coef d256_0 d256_1 d128_0 d128_1} {
  if {![info exists memory($role)]} { error "no macro found for $role" }
}
proc width {role} { dbu [[$::memory($role) getMaster] getWidth] }
proc tall {role} { dbu [[$::memory($role) getMaster] getHeight] }
proc pins {role} {
  set count 0
  foreach term [[$::memory($role) getMaster] getMTerms] { if {[$term getSigType] eq "SIGNAL"} { incr count } }
  return $count
}
proc inputs {role} {
  set count 0
  foreach term [[$::memory($role) getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { incr count }
  }
  return $count
}
proc outputs {role} { expr {[pins $role] - [inputs $role]} }

# cell area of each logic column
set area(lane0) 0
set area(lane1) 0
set area(centre) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [plain [$inst getName]]
  set a [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[regexp {(^|\.)u_lane\[(\d)\]\.} $name -> - lane]} {
    set area(lane$lane) [expr {$area(lane$lane) + $a}]
  } else {
    set area(centre) [expr {$area(centre) + $a}]
  }
}
foreach lane {0 1} {
  set area(lane$lane) [expr {$area(lane$lane) + [width d256_$lane] * [tall d256_$lane] + [width d128_$lane] * [tall d128_$lane]}]
}
set area(centre) [expr {$area(centre) + [width coef] * [tall coef]}]

# grid channel: the pins of two macros turn up to M5 in it, and it holds their output flops and hold buffers
set m5_pitch 0.048
set buffer_area [expr {[dbu [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
set flop_area [expr {[dbu [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]] * $row_height}]
set channel_pins [expr {[pins grid0] + [pins grid1]}]
set channel_by_pins [expr {$channel_pins * $m5_pitch / $channel_density}]
set channel_cells [expr {($hold_buffers_per_input * ([inputs grid0] + [inputs grid1])) * $buffer_area + ([outputs grid0] + [outputs grid1]) * $flop_area}]
set channel_by_cells [expr {$channel_cells / ([tall grid0] * $place_density)}]
set channel [expr {max($channel_min, $channel_by_pins, $channel_by_cells) + 2 * $halo_pin}]
set channel [expr {ceil($channel / 0.054) * 0.054}]

# columns, west to east
set grid_block [expr {3 * [width grid0] + $channel}]
set acc_width [width cur0]
set free [expr {($x1 - $x0) - 2 * $grid_block - 2 * $acc_width}]
set logic [expr {$area(lane0) + $area(lane1) + $area(centre)}]
# the centre holds the coefficient memory with a tapped channel on each side
set centre_least [expr {[width coef] + 2 * ($channel_min + $halo_pin + $halo_back)}]
set centre_share [expr {max($free * $area(centre) / $logic, $centre_least)}]
foreach lane {lane0 lane1} {
  set span($lane) [snap [expr {($free - $centre_share) * $area($lane) / ($area(lane0) + $area(lane1))}] 0.054]
}
set span(centre) [expr {$free - $span(lane0) - $span(lane1)}]

set x $x0
set column_x(grid_west) $x
set x [expr {$x + $grid_block}]
set column_x(lane0) $x
set x [expr {$x + $span(lane0)}]
set column_x(acc0) $x
set x [expr {$x + $acc_width}]
set column_x(centre) $x
set x [expr {$x + $span(centre)}]
set column_x(acc1) $x
set x [expr {$x + $acc_width}]
set column_x(lane1) $x
set x [expr {$x + $span(lane1)}]
set column_x(grid_east) $x

proc down {value origin grid} { expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid} }
proc up {value origin grid} { expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid} }
# the router reaches a memory's M4 pins only on M4 tracks, so a memory off them moves down by under a track
proc on_track {inst} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  set tracks [$grid getGridY]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift [expr {($middle - $origin) % $pitch}]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - $shift}]
    return
  }
}
proc put {role x y orient} {
  set inst $::memory($role)
  $inst setOrient $orient
  $inst setLocation [um [down $x $::x0 0.054]] [um [down $y $::y0 $::row_height]]
  on_track $inst
  $inst setPlacementStatus FIRM
}
proc west {role} { dbu [[$::memory($role) getBBox] xMin] }
proc east {role} { up [dbu [[$::memory($role) getBBox] xMax]] $::x0 0.054 }

# lane 0 memories: 0 and 1 face each other across the channel, 2 faces the lane
put grid0 $x0 $y0 MY
put grid1 [expr {[east grid0] + $channel}] $y0 R0
# back to back, a gap under a site would leave the two memories' M4 shapes too close
put grid2 [expr {[east grid1] + 0.054}] $y0 MY

# lane 1 memories, mirrored
put grid5 [expr {$x1 - [width grid5]}] $y0 R0
put grid4 [expr {[west grid5] - $channel - [width grid4]}] $y0 MY
put grid3 [expr {[west grid4] - [width grid3] - 0.054}] $y0 R0

# delay memories stacked at the south end of each lane, backs against the accumulator column, pins facing the lane
# at the column edge the router found no way into lane 0's larger delay memory that kept clear of its own
# supply shapes; one site west it routes clean
put d256_0 [expr {$column_x(acc0) - [width d256_0] - 0.054}] $y0 R0
put d128_0 [expr {$column_x(acc0) - [width d128_0]}] [up [expr {$y0 + [tall d256_0]}] $y0 $row_height] R0
put d256_1 [up [expr {$column_x(acc1) + $acc_width}] $x0 0.054] $y0 MY
put d128_1 [up [expr {$column_x(acc1) + $acc_width}] $x0 0.054] [up [expr {$y0 + [tall d256_1]}] $y0 $row_height] MY

# accumulators below the north channel, pins facing the MAC array
put cur0 $column_x(acc0) [expr {$y1 - $north_channel - [tall cur0]}] MY
put cum0 $column_x(acc0) [expr {[dbu [[$memory(cur0) getBBox] yMin]] - [tall cum0]}] MY
put cur1 $column_x(acc1) [expr {$y1 - $north_channel - [tall cur1]}] R0
put cum1 $column_x(acc1) [expr {[dbu [[$memory(cur1) getBBox] yMin]] - [tall cum1]}] R0

# coefficient memory below the north channel in the middle of the centre, pins facing the loader
set centre_middle [expr {$column_x(centre) + $span(centre) / 2}]
put coef [expr {$centre_middle - [width coef] / 2}] [expr {$y1 - $north_channel - [tall coef]}] R0

# halos: wider on the pin edge
foreach role [array names memory] {
  set inst $memory($role)
  set pin_west [expr {[$inst getOrient] eq "R0"}]
  set west [expr {$pin_west ? $halo_pin : $halo_back}]
  set east [expr {$pin_west ? $halo_back : $halo_pin}]
  odb::dbBox_create $inst [um $west] [um $halo_back] [um $east] [um $halo_back]
}

# row pieces that would be narrower than a tapped row are blocked
set blocked 0
set edges [list $x0]
foreach role [array names memory] {
  set box [$memory($role) getBBox]
  lappend edges [dbu [$box xMin]] [dbu [$box xMax]]
}
lappend edges $x1
set edges [lsort -real -unique $edges]
foreach role [array names memory] {
  set box [$memory($role) getBBox]
  set right [dbu [$box xMax]]
  foreach other [array names memory] {
    if {$other eq $role} continue
    set obox [$memory($other) getBBox]
    set gap [expr {[dbu [$obox xMin]] - $right}]
    set overlap [expr {min([$box yMax], [$obox yMax]) - max([$box yMin], [$obox yMin])}]
    if {$gap > 0 && $gap < $channel_min && $overlap > 0} {
      odb::dbBlockage_create $block [$box xMax] [expr {max([$box yMin], [$obox yMin])}] [$obox xMin] [expr {min([$box yMax], [$obox yMax])}]
      incr blocked
    }
  }
}

# taps, with rows cut around the macros by their halos; pieces too short for a tap go
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_back -halo_width_y $halo_back -row_min_width $channel_min

set report [open $build/reports/macros.txt w]
puts $report "channel_um [format %.3f $channel]"
puts $report "channel_by_pins_um [format %.3f $channel_by_pins]"
puts $report "channel_by_cells_um [format %.3f $channel_by_cells]"
puts $report "halo_pin_um $halo_pin"
puts $report "halo_back_um $halo_back"
puts $report "blockages $blocked"
foreach column {grid_west lane0 acc0 centre acc1 lane1 grid_east} { puts $report "column_${column}_x_um [format %.3f $column_x($column)]" }
foreach column {lane0 centre lane1} { puts $report "span_${column}_um [format %.3f $span($column)] area_${column}_um2 [format %.0f $area($column)]" }
foreach role [lsort [array names memory]] {
  set box [$memory($role) getBBox]
  puts $report "macro $role [plain [$memory($role) getName]] [$memory($role) getOrient] [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]"
}
close $report

save_stage 2_macros
