# the worst setup paths at SS on the finished layout, in full, for scripts/worst_paths.py
source flow/settings.tcl
set ::clock_tree_built 1
read_timing_views {ss}
read_db $build/13_finish.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/cfr_func.sdc
set count [expr {[info exists ::env(CFR_PATH_COUNT)] ? $::env(CFR_PATH_COUNT) : 20}]
with_output_to_variable text {
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -fields {input_pins} -format full -digits 4
}
set out [open $::env(CFR_PATHS_OUT) w]
puts $out $text
close $out
