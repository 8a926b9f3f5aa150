source flow/settings.tcl
read_views
read_verilog $netlist
link_design cfr
read_constraints

# cell and macro area; each plain flop is counted as its scan twin
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set area [expr {[dbu [$twin getWidth]] * [dbu [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# core at the target utilization and aspect, on whole sites and rows
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]

# the outline frozen with the RTL, which chip integration plans against
set die_area [expr {($width + 2 * $core_margin) * ($height + 2 * $core_margin)}]
if {$die_area > $die_area_max} {
  error [format "die of %.0f um2 is larger than the frozen outline of %.0f um2" $die_area $die_area_max]
}

set lx $core_margin
set ly $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] \
  -core_area [list $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]]
source $platform/openRoad/make_tracks.tcl

file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_um [format %.3f $width]"
puts $report "core_height_um [format %.3f $height]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($width * $height)}]]"
close $report

save_stage 1_floorplan
