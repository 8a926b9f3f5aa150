tests/unit/mac/tb_budget.sv
rtl/cfr_budget.v
rtl/cfr_budget_user.v
rtl/cfr_budget_square.v
rtl/cfr_mac_csa.v
rtl/cfr_mac_booth.v
rtl/cfr_sram_256x128.v
models/fakeram_256x128.v
