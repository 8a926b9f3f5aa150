source flow/settings.tcl
read_db $build/13_finish.odb
set block [ord::get_db_block]
set table [open $::env(CFR_PINS_OUT) w]

set die [$block getDieArea]
puts $table "die [dbu [$die xMin]] [dbu [$die yMin]] [dbu [$die xMax]] [dbu [$die yMax]]"

# every pin shape of every port
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $table "pin [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]"
    }
  }
}

# supply straps on the top power layer
set top_layer [lindex $power_layers end]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top_layer} continue
      puts $table "strap $name $top_layer [dbu [$wire xMin]] [dbu [$wire yMin]] [dbu [$wire xMax]] [dbu [$wire yMax]]"
    }
  }
}
close $table
