source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
set stage [expr {[info exists ::env(CFR_CONGESTION_STAGE)] ? $::env(CFR_CONGESTION_STAGE) : "8_place"}]
read_def $build/$stage.def
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }
global_route -allow_congestion

# macros and the router's congestion only
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
save_image -area [list [dbu [$die xMin]] [dbu [$die yMin]] [dbu [$die xMax]] [dbu [$die yMax]]] -resolution 0.12 $build/reports/congestion_${stage}_full.png
gui::dump_heatmap Routing $build/reports/congestion_${stage}.csv
exit
