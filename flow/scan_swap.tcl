source flow/settings.tcl
open_stage 4_pdn
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "no scan_en net" }

# plain flops become their scan twins; every SDF has QN only, like the DFFHQN it replaces
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match SDF* $master] && ![string match ICG* $master]} { lappend kept [plain [$inst getName]] }
    continue
  }
  # the reset synchronizers stay out of scan
  if {[regexp {(^|\.)u_rst_\w+\.sync_} [plain [$inst getName]]]} { lappend kept [plain [$inst getName]]; continue }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "no scan twin for $master" }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} { lappend nets $term [[$inst findITerm $term] getNet] }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  foreach {term net} $nets { if {$net ne "NULL"} { [$inst findITerm $term] connect $net } }
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  incr swapped
}

# clock gates that synthesis inferred have their test enable tied low: join them to scan_en
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en} continue
  if {$net eq "NULL"} { error "[plain [$inst getName]] has no test enable" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "[plain [$inst getName]] test enable is driven by neither scan_en nor a tie cell"
  }
  $se disconnect
  $se connect $scan_en
  incr joined
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

set report [open $build/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "gates_joined $joined"
foreach name $kept { puts $report "unscanned $name" }
close $report
puts "scan: $swapped flops swapped, $joined clock gates joined to scan_en, [llength $kept] sequential cells left out"
foreach name $kept {
  if {![regexp {(^|\.)u_rst_\w+\.sync_} $name]} { error "sequential cell $name has no scan twin and is no reset synchronizer" }
}

save_stage 5_scan_swap
