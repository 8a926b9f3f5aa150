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

[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every configuration access completes with OKAY: reads of unlisted addresses return 0 and writes to them are ignored (interface document, Ports and Registers)"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers sit at word addresses, so the two byte-address bits are not decoded (interface document, Registers)"

[[allow]]
what = "unread_input"
names = ["coef_tdata[24]", "coef_tdata[25]", "coef_tdata[26]", "coef_tdata[27]", "coef_tdata[28]", "coef_tdata[29]", "coef_tdata[30]", "coef_tdata[31]"]
reason = "a coefficient beat carries one 24-bit coefficient in bits 23:0; bits 31:24 are ignored (interface document, Ports and Coefficient input)"

[power]
# bumps: written by scripts/bumps.py from the power grid, do not edit by hand
sources.VDD = [["M9", 20.360, 16.032], ["M9", 20.360, 21.365], ["M9", 20.360, 26.698], ["M9", 20.360, 96.032], ["M9", 20.360, 101.365], ["M9", 20.360, 106.698], ["M9", 20.360, 176.032], ["M9", 20.360, 181.365], ["M9", 20.360, 186.698], ["M9", 63.560, 56.032], ["M9", 63.560, 61.365], ["M9", 63.560, 66.698], ["M9", 63.560, 136.032], ["M9", 63.560, 141.365], ["M9", 63.560, 146.698], ["M9", 63.560, 216.032], ["M9", 63.560, 221.365], ["M9", 63.560, 226.698], ["M9", 106.760, 16.032], ["M9", 106.760, 21.365], ["M9", 106.760, 26.698], ["M9", 95.960, 16.032], ["M9", 95.960, 21.365], ["M9", 95.960, 26.698], ["M9", 106.760, 96.032], ["M9", 106.760, 101.365], ["M9", 106.760, 106.698], ["M9", 95.960, 96.032], ["M9", 95.960, 101.365], ["M9", 95.960, 106.698], ["M9", 106.760, 176.032], ["M9", 106.760, 181.365], ["M9", 106.760, 186.698], ["M9", 95.960, 176.032], ["M9", 95.960, 181.365], ["M9", 95.960, 186.698], ["M9", 139.160, 56.032], ["M9", 139.160, 61.365], ["M9", 139.160, 66.698], ["M9", 139.160, 136.032], ["M9", 139.160, 141.365], ["M9", 139.160, 146.698], ["M9", 139.160, 216.032], ["M9", 139.160, 221.365], ["M9", 139.160, 226.698], ["M9", 182.360, 16.032], ["M9", 182.360, 21.365], ["M9", 182.360, 26.698], ["M9", 182.360, 96.032], ["M9", 182.360, 101.365], ["M9", 182.360, 106.698], ["M9", 182.360, 176.032], ["M9", 182.360, 181.365], ["M9", 182.360, 186.698], ["M9", 225.560, 56.032], ["M9", 225.560, 61.365], ["M9", 225.560, 66.698], ["M9", 214.760, 56.032], ["M9", 214.760, 61.365], ["M9", 214.760, 66.698], ["M9", 225.560, 136.032], ["M9", 225.560, 141.365], ["M9", 225.560, 146.698], ["M9", 214.760, 136.032], ["M9", 214.760, 141.365], ["M9", 214.760, 146.698], ["M9", 225.560, 216.032], ["M9", 225.560, 221.365], ["M9", 225.560, 226.698], ["M9", 214.760, 216.032], ["M9", 214.760, 221.365], ["M9", 214.760, 226.698], ["M9", 268.760, 16.032], ["M9", 268.760, 21.365], ["M9", 268.760, 26.698], ["M9", 257.960, 16.032], ["M9", 257.960, 21.365], ["M9", 257.960, 26.698], ["M9", 268.760, 96.032], ["M9", 268.760, 101.365], ["M9", 268.760, 106.698], ["M9", 257.960, 96.032], ["M9", 257.960, 101.365], ["M9", 257.960, 106.698], ["M9", 268.760, 176.032], ["M9", 268.760, 181.365], ["M9", 268.760, 186.698], ["M9", 257.960, 176.032], ["M9", 257.960, 181.365], ["M9", 257.960, 186.698], ["M9", 301.160, 56.032], ["M9", 301.160, 61.365], ["M9", 301.160, 66.698], ["M9", 301.160, 136.032], ["M9", 301.160, 141.365], ["M9", 301.160, 146.698], ["M9", 301.160, 216.032], ["M9", 301.160, 221.365], ["M9", 301.160, 226.698], ["M9", 344.360, 16.032], ["M9", 344.360, 21.365], ["M9", 344.360, 26.698], ["M9", 333.560, 16.032], ["M9", 333.560, 21.365], ["M9", 333.560, 26.698], ["M9", 344.360, 96.032], ["M9", 344.360, 101.365], ["M9", 344.360, 106.698], ["M9", 333.560, 96.032], ["M9", 333.560, 101.365], ["M9", 333.560, 106.698], ["M9", 344.360, 176.032], ["M9", 344.360, 181.365], ["M9", 344.360, 186.698], ["M9", 333.560, 176.032], ["M9", 333.560, 181.365], ["M9", 333.560, 186.698]]
sources.VSS = [["M9", 25.760, 56.032], ["M9", 25.760, 61.365], ["M9", 25.760, 66.698], ["M9", 14.960, 56.032], ["M9", 14.960, 61.365], ["M9", 14.960, 66.698], ["M9", 25.760, 136.032], ["M9", 25.760, 141.365], ["M9", 25.760, 146.698], ["M9", 14.960, 136.032], ["M9", 14.960, 141.365], ["M9", 14.960, 146.698], ["M9", 25.760, 216.032], ["M9", 25.760, 221.365], ["M9", 25.760, 226.698], ["M9", 14.960, 216.032], ["M9", 14.960, 221.365], ["M9", 14.960, 226.698], ["M9", 58.160, 16.032], ["M9", 58.160, 21.365], ["M9", 58.160, 26.698], ["M9", 58.160, 96.032], ["M9", 58.160, 101.365], ["M9", 58.160, 106.698], ["M9", 58.160, 176.032], ["M9", 58.160, 181.365], ["M9", 58.160, 186.698], ["M9", 101.360, 56.032], ["M9", 101.360, 61.365], ["M9", 101.360, 66.698], ["M9", 101.360, 136.032], ["M9", 101.360, 141.365], ["M9", 101.360, 146.698], ["M9", 101.360, 216.032], ["M9", 101.360, 221.365], ["M9", 101.360, 226.698], ["M9", 144.560, 16.032], ["M9", 144.560, 21.365], ["M9", 144.560, 26.698], ["M9", 133.760, 16.032], ["M9", 133.760, 21.365], ["M9", 133.760, 26.698], ["M9", 144.560, 96.032], ["M9", 144.560, 101.365], ["M9", 144.560, 106.698], ["M9", 133.760, 96.032], ["M9", 133.760, 101.365], ["M9", 133.760, 106.698], ["M9", 144.560, 176.032], ["M9", 144.560, 181.365], ["M9", 144.560, 186.698], ["M9", 133.760, 176.032], ["M9", 133.760, 181.365], ["M9", 133.760, 186.698], ["M9", 187.760, 56.032], ["M9", 187.760, 61.365], ["M9", 187.760, 66.698], ["M9", 176.960, 56.032], ["M9", 176.960, 61.365], ["M9", 176.960, 66.698], ["M9", 187.760, 136.032], ["M9", 187.760, 141.365], ["M9", 187.760, 146.698], ["M9", 176.960, 136.032], ["M9", 176.960, 141.365], ["M9", 176.960, 146.698], ["M9", 187.760, 216.032], ["M9", 187.760, 221.365], ["M9", 187.760, 226.698], ["M9", 176.960, 216.032], ["M9", 176.960, 221.365], ["M9", 176.960, 226.698], ["M9", 220.160, 16.032], ["M9", 220.160, 21.365], ["M9", 220.160, 26.698], ["M9", 220.160, 96.032], ["M9", 220.160, 101.365], ["M9", 220.160, 106.698], ["M9", 220.160, 176.032], ["M9", 220.160, 181.365], ["M9", 220.160, 186.698], ["M9", 263.360, 56.032], ["M9", 263.360, 61.365], ["M9", 263.360, 66.698], ["M9", 263.360, 136.032], ["M9", 263.360, 141.365], ["M9", 263.360, 146.698], ["M9", 263.360, 216.032], ["M9", 263.360, 221.365], ["M9", 263.360, 226.698], ["M9", 306.560, 16.032], ["M9", 306.560, 21.365], ["M9", 306.560, 26.698], ["M9", 295.760, 16.032], ["M9", 295.760, 21.365], ["M9", 295.760, 26.698], ["M9", 306.560, 96.032], ["M9", 306.560, 101.365], ["M9", 306.560, 106.698], ["M9", 295.760, 96.032], ["M9", 295.760, 101.365], ["M9", 295.760, 106.698], ["M9", 306.560, 176.032], ["M9", 306.560, 181.365], ["M9", 306.560, 186.698], ["M9", 295.760, 176.032], ["M9", 295.760, 181.365], ["M9", 295.760, 186.698], ["M9", 338.960, 56.032], ["M9", 338.960, 61.365], ["M9", 338.960, 66.698], ["M9", 338.960, 136.032], ["M9", 338.960, 141.365], ["M9", 338.960, 146.698], ["M9", 338.960, 216.032], ["M9", 338.960, 221.365], ["M9", 338.960, 226.698]]
# end of bumps
