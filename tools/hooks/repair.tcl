# the core has room and timing is the target: let repair spend area, and let it go on
# with the ends within reach when a few far ends (unit clock-gate enables under the
# tree to come) make the clock look out of reach
set_opt_config -area_per_period 20 -close_reachable 1
