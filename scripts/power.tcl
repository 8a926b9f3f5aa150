source flow/settings.tcl
set stage $::env(CFR_STAGE)
set saif $::env(CFR_SAIF)
set out $::env(CFR_POWER_OUT)

# typical corner: TT, 0.70 V, 25 C; clocks propagate once the stage has its tree
regexp {^(\d+)_} $stage -> number
set ::clock_tree_built [expr {$number >= 9}]
read_timing_views {tt}
read_db $build/$stage.odb
read_sdc $flow_sdc
source $platform/setRC.tcl

# parasitics: a given SPEF, else extraction of the routed wires, else the placement estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CFR_SPEF)] && $::env(CFR_SPEF) ne ""} {
  read_spef $::env(CFR_SPEF)
  set parasitics "spef $::env(CFR_SPEF)"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

read_saif -scope cfr_tb/dut $saif

set report [open $out w]
puts $report "stage $stage"
puts $report "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $report "parasitics $parasitics"
puts $report "activity $saif"
close $report
report_activity_annotation >> $out
report_power -digits 6 >> $out
