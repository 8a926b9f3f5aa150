source flow/settings.tcl
open_stage 5_scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# register file fence, in the middle of the centre column under the coefficient memory
set rf_cells {}
set rf_area 0
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_coef_rf\.} [plain [$inst getName]]]} {
    lappend rf_cells $inst
    set master [$inst getMaster]
    set rf_area [expr {$rf_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
}
if {![llength $rf_cells]} { error "no cells of the coefficient register file" }
set report [open $build/reports/macros.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^column_(\w+)_x_um (\S+)} $line -> column x]} { set column_x($column) $x }
  if {[regexp {^macro coef \S+ \S+ (\S+) (\S+) (\S+) (\S+)} $line -> lx ly ux uy]} { set coef_bottom $ly }
}
close $report
set side [expr {sqrt($rf_area / $rf_fence_density)}]
set middle [expr {($column_x(centre) + $column_x(acc1)) / 2}]
set top [expr {$coef_bottom - $halo_back - $row_height}]
set box [list [expr {$middle - $side / 2}] [expr {$top - $side}] [expr {$middle + $side / 2}] $top]
set region [odb::dbRegion_create $block coef_rf]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]]
set group [odb::dbGroup_create $region coef_rf]
foreach inst $rf_cells { $group addInst $inst }
puts [format "fence: %d cells, %.0f um2, box %.2f %.2f %.2f %.2f" [llength $rf_cells] $rf_area {*}$box]

hook repair
global_placement -timing_driven -density $place_density

set report [open $build/reports/fence.txt w]
puts $report "cells [llength $rf_cells]"
puts $report "area_um2 [format %.1f $rf_area]"
puts $report "box_um $box"
close $report

save_stage 6_global_place
