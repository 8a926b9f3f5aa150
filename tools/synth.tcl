# usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC
# FILE_LIST holds the top on its first line, then one source a line (+incdir+DIR and +define+NAME lines allowed)
lassign $argv out list sdc
set threads [expr {[info exists env(CFR_THREADS)] ? $env(CFR_THREADS) : 4}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries: LVT first, so flops and clock buffers come from it; macros last
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
set_thread_count $threads

# cells
# the small x1p and xp cells crowd M1 pin access
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# flops that have no scan twin (DFFHQx4 has Q, every SDFH only QN), and flops in any Vt but LVT
set_dont_use {DFFHQx4_* DFFLQx4_* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
# FAx1 comes in one size only and strings the hand-written compressor rows into slow chains
set_dont_use {FAx1_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# sources
set lines [split [string trim [read [set fd [open $list]]]] \n]
close $fd
set top [lindex $lines 0]
set sources {}
set options {}
foreach line [lrange $lines 1 end] {
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} { lappend options -I $dir
  } elseif {[regexp {^\+define\+(.*)$} $line -> define]} { lappend options -D $define
  } elseif {$line ne ""} { lappend sources $line }
}
read_slang -top $top {*}$options {*}$sources

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
# the multipliers' Booth rows and compressors are written out by hand: build them as synthesis builds sums
set_design_rules -same_polarity -rebuild {adders products chains}

# units keep their names in the flat netlist
set_keep_hierarchy -all -across

# clock gates on register enables; their test enable is tied low here and joined to scan_en at scan insertion
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

set cfr_scan_free 1
read_sdc -read_dir /opt/signoff $sdc

# the unit clock gates stay, also one whose enable is tied high: the tree and the equivalence proof pair them
set_dont_touch [get_cells u_cg_*/u_icg]

synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/cfr.v
write_register_record -flat $out/registers.tsv

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
