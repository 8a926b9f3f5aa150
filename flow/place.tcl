source flow/settings.tcl
open_stage 7_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

hook repair

# lockup latches and end inverters stand on their flops until legalized
detailed_placement
estimate_parasitics -placement

# port buffers, then slew, load and fan-out (scan_en gets its tree here)
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set out $build/reports/place_timing.txt
set report [open $out w]
puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $report "tns_ps [format %.1f [sta::total_negative_slack -max]]"
close $report
report_worst_slack -max -digits 1 >> $out
report_tns -digits 1 >> $out
report_design_area >> $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out

# endpoints under 0 by unit of their start and end
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set from [plain [get_full_name [$path startpoint]]]
  set to [plain [get_full_name [$path endpoint]]]
  set key "[regsub {^((u_lane\[\d\]|u_\w+)(\.u_\w+(\[\d\])?)?).*$} $from {\1}] -> [regsub {^((u_lane\[\d\]|u_\w+)(\.u_\w+(\[\d\])?)?).*$} $to {\1}]"
  dict incr units $key
}
set report [open $build/reports/place_units.txt w]
dict for {key count} $units { puts $report "$count $key" }
close $report

write_verilog $build/8_place.v
save_stage 8_place
