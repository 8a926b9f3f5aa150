# repair on the routed database with laypnr's loop and the margins that eco/repair.tcl sets; the held cells
# are dont_touch, so the loop sizes only the patch's cells and buffers around the rest
set_opt_config -area_per_period 20 -close_reachable 1
repair_routed_timing -rounds 3 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args $::eco_extract_args -route_args $::eco_route_args
