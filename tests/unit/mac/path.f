tests/unit/mac/tb_path.sv
rtl/cfr_coef_load.v
rtl/cfr_mac_array.v
rtl/cfr_mac.v
rtl/cfr_coef_rf.v
rtl/cfr_budget.v
rtl/cfr_budget_user.v
rtl/cfr_budget_square.v
rtl/cfr_mac_csa.v
rtl/cfr_mac_booth.v
rtl/cfr_mac_booth8.v
rtl/cfr_sram_256x128.v
models/fakeram_256x128.v
