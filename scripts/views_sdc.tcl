source flow/settings.tcl
set ::clock_tree_built 1

# the port budgets take the register nearest the mean clock arrival at every sign-off corner
read_timing_views {ss tt ff}
read_db $build/13_finish.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(CFR_SDC)

write_sdc $::env(CFR_SDC_OUT)
