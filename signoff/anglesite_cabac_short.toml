# Anglesite-CABAC, short revision: the tall outline less the proxy encoder's strip at the south edge
include = ["signoff/anglesite_cabac.limits.toml", "signoff/anglesite_cabac_common.toml", "signoff/feed_points_short.toml"]
name = "anglesite_cabac-short"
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
def = "build/flow_short/6_final.def"
gds = "build/flow_short/6_final.gds"

# The short revision starts from the tall revision's scan-stitched netlist, and only physical
# repair may change it.
[frozen]
start = "build/flow/3_2_stitch.v"
keep = ["ports", "logic"]
reason = "the synthesized netlist is frozen with the tall revision; the short revision is a new layout of its scan-stitched netlist"

# Outline: the tall width, and the tall height less 24 rows (6.48 um, the 3% strip rounded up to rows)
[[goal]]
figure = "die_width_um"
min = 336.311
max = 336.313

[[goal]]
figure = "die_height_um"
min = 204.659
max = 204.661

# Release 1.1 recovers hold-buffer area and power: standard-cell area at least 6% below release
# 1.0's (21,740 um2), and power below release 1.0's (125.133 mW)
[[goal]]
figure = "cell_area_um2"
max = 20430

[[goal]]
figure = "power_mw"
max = 125.13
