source flow/settings.tcl
open_stage 8_place
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }

global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion_place.rpt
