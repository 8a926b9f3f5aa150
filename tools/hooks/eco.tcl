# repair on the routed database with laypnr's loop: repair on extracted wires, incremental route,
# extraction again; a round that makes timing worse is undone
repair_routed_timing -rounds 3 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args $::eco_extract_args -route_args $::eco_route_args
