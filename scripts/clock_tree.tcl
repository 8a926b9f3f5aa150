source flow/settings.tcl
set stage $::env(CLOCK_CHECK_STAGE)
set corner $::env(CLOCK_CHECK_CORNER)
set parasitics $::env(CLOCK_CHECK_PARASITICS)
set_thread_count 1

set ::clock_tree_built 1
open_stage $stage [list $corner]
if {$parasitics eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} { return $pin }
  }
  return {}
}

# late arrival of the rising edge at every register and memory clock pin, clock gates aside
set out [open $::env(CLOCK_CHECK_OUT) w]
foreach clock {clk clk_cfg} {
  set count 0
  set late {}
  set early {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set arrival($clock,[get_full_name $pin]) [get_property $pin arrival_max_rise]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    incr count
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts $out [format "clock %s sinks %d insertion_late_ps %.1f insertion_early_ps %.1f skew_ps %.1f" $clock $count [lindex $late end] [lindex $early 0] [expr {[lindex $late end] - [lindex $late 0]}]]
}

# registers that exchange data: every path between the two clocks, up to 20 a capturing register
foreach {from to} {clk clk_cfg clk_cfg clk} {
  set pairs 0
  set worst 0.0
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set launch [clock_pin [[$path startpoint] instance]]
    set capture [clock_pin [[$path endpoint] instance]]
    if {![llength $launch] || ![llength $capture]} continue
    set launch_key $from,[get_full_name $launch]
    set capture_key $to,[get_full_name $capture]
    if {![info exists arrival($launch_key)] || ![info exists arrival($capture_key)]} continue
    set skew [expr {$arrival($capture_key) - $arrival($launch_key)}]
    if {abs($skew) > abs($worst)} { set worst $skew }
    incr pairs
  }
  puts $out [format "pair %s %s paths %d skew_ps %.1f" $from $to $pairs $worst]
}
close $out
