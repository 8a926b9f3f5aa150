BUILD = build/flow
export CFR_BUILD = $(BUILD)
FLOW_SDC = constraints/cfr_func.sdc
MODE_SDC = constraints/cfr_func.sdc constraints/cfr_shift.sdc
STAGES = 1_floorplan 2_macros 3_pins 4_pdn 5_scan_swap 6_global_place 7_scan_stitch 8_place 9_cts 10_route_global 11_route_detail 12_eco 13_finish
