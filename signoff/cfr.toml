include = ["signoff/cfr.limits.toml", "signoff/cfr_common.toml"]
design = "design.json"

# a whole run at this size takes its time: every tool's time-out is doubled
patience = 2

[files]
synth = "build/flow/synth/cfr.v"
def = "build/flow/13_finish.def"
gds = "build/flow/cfr.gds"

# the hand-off views (make views) equal the committed copies that chip integration takes
[[rebuilt]]
committed = "views/cfr.lef"
built = "build/flow/views/cfr.lef"

[[rebuilt]]
committed = "views/cfr_*_nldm.lib"
built = "build/flow/views/cfr_*_nldm.lib"
