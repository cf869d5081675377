# Anglesite-CABAC, tall revision
include = ["signoff/anglesite_cabac.limits.toml", "signoff/anglesite_cabac_common.toml", "signoff/feed_points.toml"]
design = "design.json"

# Modes. The constraints read the revision's function period of core_clk (ps) from FUNC_PERIOD_PS,
# which the make files set for synthesis and layout.
[[mode]]
name = "func"
sdc = ["constraints/anglesite_cabac.sdc"]
vars = { FUNC_PERIOD_PS = "909" }

[[mode]]
name = "capture"
sdc = ["constraints/anglesite_cabac.sdc"]
vars = { FUNC_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/anglesite_cabac.sdc"]
vars = { FUNC_PERIOD_PS = "909" }

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Outline of the tall revision, fixed at RTL freeze (60% utilization at 1.6:1; runs/)
[[goal]]
figure = "die_width_um"
min = 336.311
max = 336.313

[[goal]]
figure = "die_height_um"
min = 211.139
max = 211.141

# Release 1.1 recovers hold-buffer area and power: standard-cell area at least 10% below release
# 1.0's (22,948 um2), and power below release 1.0's (125.442 mW)
[[goal]]
figure = "cell_area_um2"
max = 20650

[[goal]]
figure = "power_mw"
max = 125.44
