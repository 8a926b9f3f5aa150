# functional ECO on release 1.0's finished layout: the cones that eco/cones.py found are built from
# the patched netlist, the cones they replace are swept, and the new cells are placed around cells
# that stay where they are
source flow/settings.tcl
set start $::env(CFR_ECO_START)
set patch_file $build/patch.txt
read_timing_views
read_db $start
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]

proc db_name {name} { string map {\[ \\\[ \] \\\]} $name }
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no cell $name in the layout" }
  return $inst
}

# fillers out, every other cell held in place
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}
puts "eco: [dict size $start_cells] cells held"

set fd [open $patch_file]
set lines [lrange [split [string trim [read $fd]] \n] 1 end]
close $fd

# new cells; plain flops become their scan twins, as at scan insertion, and clock gates take the size
# that most gates of the start have after the tree, since synthesis's smallest gate cannot drive its
# flops across a few rows within the clock slew limit (118 ps at TT on a first try, against 60)
set gate_master ICGx3_ASAP7_75t_SL
set created {}
foreach line $lines {
  lassign $line kind name master
  if {$kind ne "cell"} continue
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge size vt]} { set master SDF${edge}x${size}_ASAP7_75t_$vt }
  if {[string match ICG* $master]} { set master $gate_master }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} { error "cannot create $name of $master" }
  dict set created $name $inst
}

# boundary nets stand for nets of the layout: a register's or macro's output, or a port behind its buffer
set nets [dict create]
foreach line $lines {
  lassign $line kind name where cell pin
  if {$kind ne "boundary"} continue
  if {$where eq "port"} {
    set net [[$block findBTerm $cell] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  } elseif {[dict exists $created $cell]} {
    continue
  } else {
    set iterm [[find_inst $cell] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [db_name $name]]
      $iterm connect $net
    }
  }
  dict set nets $name $net
}

# pins of the new cells
set touched [dict create]
foreach line $lines {
  lassign $line kind name pin net_name peer_pin
  if {$kind eq "pin"} {
    if {$net_name eq "scan_en"} {
      continue
    } elseif {[dict exists $nets $net_name]} {
      set net [dict get $nets $net_name]
    } else {
      set net [odb::dbNet_create $block [db_name $net_name]]
      dict set nets $net_name $net
    }
  } elseif {$kind eq "clock"} {
    # a clock joins the net that serves the same pin of a cell that stays
    set net [[[find_inst $net_name] findITerm $peer_pin] getNet]
  } else {
    continue
  }
  [[dict get $created $name] findITerm $pin] connect $net
  dict set touched [$net getName] $net
}

# new clock gates that would crowd a leaf net of the tree, more of them than half its kept loads, take a
# clock buffer of their own on the leaf buffer's input net, so that they start with the gates beside them
# (nine new status gates on a leaf buffer sized for three put their flops 30 ps behind the latest sink
# of the tree, 73.7 ps of skew at SS against 60)
set gate_nets [dict create]
dict for {name inst} $created {
  if {[string match ICG* [[$inst getMaster] getName]]} { dict lappend gate_nets [[[$inst findITerm CLK] getNet] getName] $inst }
}
set clock_buffer_count 0
dict for {net_name gates} $gate_nets {
  set net [$block findNet $net_name]
  set kept 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![dict exists $created [plain [[$iterm getInst] getName]]]} {
      incr kept
    }
  }
  if {2 * [llength $gates] <= $kept || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set parent [[$driver findITerm A] getNet]
  set name eco_clock_buffer_$clock_buffer_count
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] $name]
  set own [odb::dbNet_create $block eco_clock_$clock_buffer_count]
  $own setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $own
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $own
  }
  dict set created $name $buffer
  foreach touched_net [list $net $parent $own] { dict set touched [$touched_net getName] $touched_net }
  puts "eco: [llength $gates] new clock gates from [plain $net_name] ($kept kept loads) to $name on [plain [$parent getName]]"
  incr clock_buffer_count
}

# changed registers take their new data; the nets they leave are swept when nothing reads them
set left {}
foreach line $lines {
  lassign $line kind name pin net_name
  if {$kind ne "reconnect"} continue
  set iterm [[find_inst $name] findITerm $pin]
  lappend left [[$iterm getNet] getName]
  $iterm disconnect
  set net [dict get $nets $net_name]
  $iterm connect $net
  dict set touched [$net getName] $net
}
set swept {}
while {[llength $left]} {
  set net [$block findNet [lindex $left 0]]
  set left [lrange $left 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend left [[$iterm getNet] getName] }
    }
    lappend swept [plain [$driver getName]]
    dict unset start_cells [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [dict size $created] cells in, [llength $swept] cells swept"

# each new cell starts at the centre of the cells that it connects to, new ones by their own start
proc centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $::scan_en} continue
    if {[llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] px py
      incr x $px
      incr y $py
      incr count
    }
  }
  if {!$count} { return {} }
  list [expr {$x / $count}] [expr {$y / $count}]
}
for {set round 0} {$round < 4} {incr round} {
  dict for {name inst} $created {
    set place [centre $inst]
    if {$place eq {}} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
dict for {name inst} $created {
  if {[$inst getPlacementStatus] ne "PLACED"} { error "$name has no placed neighbour" }
}
global_connect
detailed_placement
check_placement -verbose

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# a new load on a signal of the start takes the copy of that signal, behind the start's own buffers
# and inverter pairs, whose driver stands nearest to it, so that the critical branches keep their loads
proc copies {net parity} {
  set found [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x} $master -> kind] || [dict exists $::created [plain [$inst getName]]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [concat $found [copies $output [expr {$kind eq "INV" ? 1 - $parity : $parity}]]]
  }
  return $found
}
set moved 0
dict for {name root} $nets {
  if {[dict exists $created $name] || [$root getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  foreach iterm [$root getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || [dict exists $created [plain [$driver getName]]]} continue
  set candidates {}
  foreach entry [copies $root 0] {
    lassign $entry net parity
    if {$parity} continue
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend candidates [list $net [$iterm getInst]] } }
  }
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $created [plain [$inst getName]]]} continue
    set best ""
    foreach candidate $candidates {
      lassign $candidate net source
      set cost [distance $inst $source]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    if {[lindex $best 1] ne $root} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      dict set touched [[lindex $best 1] getName] [lindex $best 1]
      incr moved
    }
  }
}
puts "eco: $moved new loads moved to nearer copies of their signals"

# scan enables: each new pin joins the scan_en branch of the nearest scan flop that stays, so that
# the tree built for release 1.0 keeps its root loads
set stay {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $created [plain [$inst getName]]]} {
    lassign [$inst getLocation] x y
    lappend stay [list $x $y [[$inst findITerm SE] getNet]]
  }
}
set enables 0
dict for {name inst} $created {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} continue
  lassign [$inst getLocation] x y
  set best ""
  foreach entry $stay {
    lassign $entry px py net
    set cost [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
  }
  $pin connect [lindex $best 1]
  incr enables
}
puts "eco: $enables scan enables joined to the branches nearest them"

# scan: each unit's new flops join the chain link nearest to them, in a short path of their own
set fd [open $::env(CFR_ECO_CHAINS)]
set chain_lines [split [string trim [read $fd]] \n]
close $fd
set groups [dict create]
dict for {name inst} $created {
  if {[string match SDF* [[$inst getMaster] getName]]} { dict lappend groups [lindex [split $name .] 0] $inst }
}
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set inserted [dict create]
dict for {unit flops} $groups {
  # nearest-neighbour path through the unit's new flops
  set path [list [lindex $flops 0]]
  set rest [lrange $flops 1 end]
  while {[llength $rest]} {
    set best [lindex [lsort -integer -index 0 [lmap inst $rest { list [distance [lindex $path end] $inst] $inst }]] 0 1]
    lappend path $best
    set rest [lsearch -all -inline -not -exact $rest $best]
  }
  # the link: the nearest core chain flop whose scan output feeds the next flop's scan input
  set ranked {}
  foreach line $chain_lines {
    if {![regexp {^  flop (\S+) clk$} $line -> flop] || [dict exists $inserted $flop]} continue
    lappend ranked [list [distance [find_inst $flop] [lindex $path 0]] $flop]
  }
  set link ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set previous [find_inst [lindex $entry 1]]
    set net [[$previous findITerm QN] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { set next $iterm }
    }
    if {$next ne ""} { set link [lindex $entry 1]; break }
  }
  if {$link eq ""} { error "no chain link for $unit" }
  foreach inst $path {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[plain [$inst getName]]_QN"]
      [$inst findITerm QN] connect $net
    }
  }
  # an odd path gets an inverter, so that the chain keeps its polarity
  set cells [lmap inst $path { plain [$inst getName] }]
  if {[llength $path] % 2} {
    set cell [odb::dbInst_create $block $inverter "scan_eco_inverter_$unit"]
    lassign [[lindex $path end] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_eco_${unit}_inverted"]
    [$cell findITerm Y] connect $net
    dict set created [$cell getName] $cell
    lappend cells "inverter [plain [$cell getName]]"
  }
  $next disconnect
  $next connect $net
  dict set inserted $link $cells
  puts "eco: $unit's [llength $path] new flops join the chain after $link"
}
global_connect
detailed_placement
check_placement -verbose

# the scan report with the new flops where they stand
set chains {}
foreach line $chain_lines {
  if {[regexp {^chain } $line]} { lappend chains [list $line {}]; continue }
  lassign [lindex $chains end] head body
  lappend body $line
  if {[regexp {^  flop (\S+) (\S+)} $line -> flop clock] && [dict exists $inserted $flop]} {
    foreach cell [dict get $inserted $flop] {
      if {[string match "inverter *" $cell]} { lappend body "  $cell" } else { lappend body "  flop $cell $clock" }
    }
  }
  lset chains end [list $head $body]
}
set report [open $build/reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain head body
  set flops [llength [lsearch -all $body "  flop *"]]
  puts $report [regsub {\S+$} $head $flops]
  puts $report [join $body \n]
}
close $report

# what the ECO did, for the frozen check's except list and the run record
set report [open $build/reports/eco_patch.txt w]
puts $report "cells_in [dict size $created]"
puts $report "cells_swept [llength $swept]"
foreach name $swept { puts $report "swept $name" }
dict for {name inst} $created { puts $report "new [plain $name] [[$inst getMaster] getName]" }
close $report

# nets whose pins changed, for incremental routing
set report [open $build/reports/eco_nets.txt w]
foreach inst [dict values $created] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { puts $report [$net getName] }
  }
}
dict for {name net} $touched { puts $report $name }
close $report

# cells of the start back to their own status
dict for {name status} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
save_stage 1_patch
