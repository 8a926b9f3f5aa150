source flow/settings.tcl
read_views
read_db $build/13_finish.odb

write_abstract_lef -bloat_occupied_layers $::env(CFR_LEF_OUT)
