source flow/settings.tcl
set ::clock_tree_built 1
set corner [string tolower $::env(CFR_CORNER)]
read_timing_views [string tolower $::env(CFR_CORNERS)]
read_db $build/13_finish.odb

# scan_en stays free, as in the flow, so that the scan ports get their arcs too
set ::cfr_scan_free 1
read_sdc $::env(CFR_SDC)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -corner $corner -library_name cfr_[string toupper $corner]_nldm -cell_name cfr $::env(CFR_LIB_OUT)
if {[info exists ::env(CFR_SPEF_OUT)]} { write_spef $::env(CFR_SPEF_OUT) }

# leakage and outline, which the model leaves out
with_output_to_variable power { report_power -corner $corner -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} { error "no total leakage in the power report" }
set die [[ord::get_db_block] getDieArea]
set figures [open $::env(CFR_FIGURES_OUT) w]
puts $figures "leakage_w $leakage"
puts $figures "die_um2 [format %.4f [expr {[dbu [$die dx]] * [dbu [$die dy]]}]]"
close $figures
