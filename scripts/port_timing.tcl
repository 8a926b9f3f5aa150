source flow/settings.tcl
set ::clock_tree_built 1
set corner [string tolower $::env(CFR_CORNER)]
read_timing_views [list $corner]
read_db $build/13_finish.odb

# the same constraints as the timing model: scan_en free and no driving cell
set ::cfr_scan_free 1
read_sdc $::env(CFR_SDC)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set table [open $::env(CFR_TABLE_OUT) w]

# least period of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text { report_clock_min_period -clocks $clock }
  if {![regexp "$name period_min = (\\S+)" $text -> period]} { error "no least period of $name" }
  puts $table "period $name $period"
}

# each path of a report as its group, the time from the port to the endpoint, and the required time
# counted from the capture edge; an unclocked path (a max delay) has no capture edge
proc paths {text} {
  set found {}
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    set edges {}
    foreach {line time} [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $path] { lappend edges $time }
    if {![regexp -line {Path Group: (\S+)} $path -> group]
        || ![regexp -line {^\s*(\S+)\s+data arrival time} $path -> arrival]
        || ![regexp -line {^\s*(\S+)\s+data required time} $path -> required]} {
      error "unread path:\n$path"
    }
    if {![regexp -line {^\s*\S+\s+(\S+) [v^] input external delay} $path -> start]} { set start [lindex $edges 0] }
    set capture [expr {[llength $edges] == 2 ? [lindex $edges 1] : ""}]
    lappend found [list $group [expr {$arrival - $start}] [expr {$capture eq "" ? "" : $required - $capture}]]
  }
  return $found
}

proc report_ports {kind ports side direction} {
  global table
  foreach port $ports {
    set name [get_full_name $port]
    with_output_to_variable text { report_checks -$direction $port -path_delay $side -format full -digits 3 }
    set found [paths $text]
    if {![llength $found]} { puts $table "$kind $name - none" }
    foreach path $found {
      lassign $path group delay required
      if {$required eq ""} {
        puts $table "$kind $name $group unclocked"
      } elseif {$kind eq "setup"} {
        puts $table "$kind $name $group [format %.3f [expr {$delay - $required}]]"
      } elseif {$kind eq "hold"} {
        puts $table "$kind $name $group [format %.3f [expr {$required - $delay}]]"
      } else {
        puts $table "$kind $name $group [format %.3f $delay]"
      }
    }
  }
}

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set inputs {}
foreach port [all_inputs] { if {[get_full_name $port] ni $clock_ports} { lappend inputs $port } }
set outputs [all_outputs]

# the chip adds its own uncertainty, so the ports are timed without it
unset_clock_uncertainty [all_clocks]
foreach from [all_clocks] { foreach to [all_clocks] { unset_clock_uncertainty -from $from -to $to } }

# the model holds setup and hold with the block's own derates, and its delays without them, for the
# chip's derates to scale; the ports are timed the same way
report_ports setup $inputs max from
report_ports hold $inputs min from
unset_timing_derate
report_ports output_late $outputs max to
report_ports output_early $outputs min to
close $table
