# paths
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(CFR_BUILD)] ? $::env(CFR_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(CFR_THREADS)] ? $::env(CFR_THREADS) : 4}]
set netlist $build/synth/cfr.v
set flow_sdc constraints/cfr_func.sdc
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set memory_masters {fakeram7_2048x39 fakeram_256x128}
set regfile_masters {fakeregfile_128x64 fakeregfile_64x64}

# floorplan
set utilization 0.63
set aspect 1.5
set core_margin 2.16
set die_area_max 87500
set channel_min 14.0
# the north memories stand this far below the core edge, so that wires can cross above them on M2 and M4
set north_channel 2.16
# fakerams need 50 ps of hold on every input, up to five buffers each
set hold_buffers_per_input 5
set channel_density 0.5
set halo_back 1.08
set halo_pin 2.16

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# power grid
set rail_width 0.018
set row_height 0.27

# placement
set place_density 0.60
set rf_fence_density 0.55
set scan_chains 24

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 40
set unit_gates {u_cg_*}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set memory_delay_buffer BUFx8_ASAP7_75t_L
set clock_balance_tolerance 8
set hold_margin 5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}
set route_adjustment {M2 0.10 M3 0.15 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
set route_threads 8

# finishing
set fill_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

set_thread_count $threads

proc read_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
  read_timing_views
}

# SS alone up to placement; later stages name their corners (ss, tt, ff)
proc read_timing_views {{corners {}}} {
  global platform macro_masters
  set lib $platform/lib/NLDM
  if {$corners ne {}} { define_corners {*}$corners }
  foreach corner [expr {$corners eq {} ? {ss} : $corners}] {
    set tag [string toupper $corner]
    set option [expr {$corners eq {} ? {} : [list -corner $corner]}]
    foreach vt {LVT RVT SLVT} {
      # some corners ship a later issue of a group beside the platform's own, which is the first by name
      foreach group {AO INVBUF OA SIMPLE} { read_liberty {*}$option [lindex [lsort [glob $lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0] }
      read_liberty {*}$option $lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # the memories have typical views only
    foreach macro $macro_masters { read_liberty {*}$option $lib/$macro.lib }
  }
}

proc read_constraints {} {
  global flow_sdc platform
  set ::cfr_scan_free 1
  read_sdc $flow_sdc
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
}

proc open_stage {name {corners {}}} {
  global build
  read_timing_views $corners
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# database names escape the brackets of flattened instance paths
proc plain {name} { string map {\\ ""} $name }

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# tool settings that the flow leaves to the tools folder
proc hook {name} {
  if {[info exists ::env(CFR_HOOKS)] && [file exists $::env(CFR_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(CFR_HOOKS)/$name.tcl]
  }
}
