source flow/settings.tcl
read_timing_views
read_db $build/$::env(CFR_STAGE).odb
write_verilog $::env(CFR_NETLIST_OUT)
