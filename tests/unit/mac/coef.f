tests/unit/mac/tb_coef.sv
rtl/cfr_coef_load.v
rtl/cfr_coef_rf.v
rtl/cfr_sram_256x128.v
models/fakeram_256x128.v
