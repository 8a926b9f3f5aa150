source flow/settings.tcl
open_stage 3_pins
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, sparse straps down to the rails and the memories' M4 pins, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# stacked V6 cuts stand too close at pdngen's own pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the layout's wire checks
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo [list $halo_back $halo_back $halo_back $halo_back]
add_pdn_connect -grid memories -layers {M4 M5}

# The FFT delay register files draw about ten times the current density of the logic around them,
# on a macro 8.36 um wide that the core's sparse M5, M6 and M7 straps barely cross: the core's
# M6 carried each one's current up to 5 um sideways to the nearest M7 strap. Their own grid
# takes it straight down from every M8 strap that crosses them: M7 and M6 straps over each
# register file, and M5 straps down to each of its M4 pins.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters -halo [list $halo_back $halo_back $halo_back $halo_back]
add_pdn_stripe -grid regfiles -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.2
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bumps: a square array over the M9 mesh, alternating supplies, each a set of feed points on its net's straps
set die [$block getDieArea]
set report [open $build/reports/bumps.txt w]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        puts $report "strap $net [dbu [expr {([$wire xMin] + [$wire xMax]) / 2}]] [dbu [$wire yMin]] [dbu [$wire yMax]]"
      }
    }
  }
}
puts $report "die [dbu [$die xMax]] [dbu [$die yMax]]"
close $report

save_stage 4_pdn
