include = "signoff/cfr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cfr.v"
def = "build/flow/8_place.def"

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_shift.sdc"]

[[timing.port]]
name = ["out_tready"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]

[[timing.port]]
name = ["grid_*", "coef_*", "cfg_*", "out_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added in layout; the RTL drives scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_cfg_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while it shifts, and the scan multiplexers of the aligned reset flops read the synchronizer outputs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_cfg flops to clk flops"

[power]
# bumps: written by scripts/bumps.py from the power grid, do not edit by hand
# end of bumps
