source flow/settings.tcl
set ::clock_tree_built 1
read_timing_views {ss tt ff}
read_db $build/13_finish.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(CFR_SDC)
set table [open $::env(CFR_TABLE_OUT) w]

# worst slack of each path group, of each pair of clocks, then from or to each port
proc slacks {text} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\S+ group (\S+)} $line -> group]} continue
    if {[regexp {(\S+) \((?:MET|VIOLATED)\)$} $line -> slack]} { lappend found $group $slack }
  }
  return $found
}

foreach side {max min} {
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 1 -format end -digits 3 }
  foreach {group slack} [slacks $text] { puts $table "group $side $group $slack" }
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      set pair [get_name $from]>[get_name $to]
      with_output_to_variable text { report_checks -from $from -to $to -path_delay $side -format end -digits 3 }
      set found [slacks $text]
      if {![llength $found]} { puts $table "clocks $side $pair none" }
      foreach {group slack} $found { puts $table "clocks $side $pair $slack" }
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    with_output_to_variable text { report_checks $direction $port -path_delay $side -format end -digits 3 }
    set found [slacks $text]
    if {![llength $found]} { puts $table "port $side $name none" }
    foreach {group slack} $found { puts $table "port $side $name $group $slack" }
  }
}
close $table
