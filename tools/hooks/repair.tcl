# the core has room and timing is the target: let repair spend area, and let it go on
# with the ends within reach when a few far ends (unit clock-gate enables under the
# tree to come) make the clock look out of reach
# late registers with slack ahead are copied and their loads shared out by place; the
# equivalence job pairs registers freely, so it takes the copies
set_opt_config -area_per_period 20 -close_reachable 1 -copy_registers any
