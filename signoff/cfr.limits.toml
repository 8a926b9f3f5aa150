# Llanquihue-CFR, level cfr: limits from the specification
kind = "block"
kit = "asap7"
cells = 168000                       # ceiling: twice the planned 84,000 cells
related_clocks = [["clk", "clk_cfg"]]   # clk_cfg is clk's root divided by two, edges aligned

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 3.0, fakeram_256x128 = 2.0, fakeregfile_128x64 = 1.0, fakeregfile_64x64 = 1.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.356336
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["grid_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 40]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 40]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbol_cycles"
max = 26000

# outline at RTL freeze: core 356.78 x 237.87 um (1.5:1, 63% of cells and macros) with a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 87500
