# Anglesite-CABAC, release 1.3: the 1,200 MHz grade of release 1.2. ECO 1's patched RTL is
# synthesized and laid out anew at 833 ps, in the short revision's outline and pins, so that it
# drops into that revision's slot.
include = ["signoff/anglesite_cabac_1200.limits.toml", "signoff/anglesite_cabac_common.toml", "signoff/feed_points_short.toml"]
name = "anglesite_cabac_1200"
design = "design_1200.json"

# Modes. The constraints read the revision's function period of core_clk (ps) from FUNC_PERIOD_PS,
# which the make files set for synthesis and layout.
[[mode]]
name = "func"
sdc = ["constraints/anglesite_cabac.sdc"]
vars = { FUNC_PERIOD_PS = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/anglesite_cabac.sdc"]
vars = { FUNC_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/anglesite_cabac.sdc"]
vars = { FUNC_PERIOD_PS = "833" }

# The grade's own synthesis of the patched copy, against which its layout is proved
[files]
synth = "build/flow_1200/1_synth.v"
def = "build/flow_1200/6_final.def"
gds = "build/flow_1200/6_final.gds"

# Outline of the short revision
[[goal]]
figure = "die_width_um"
min = 336.311
max = 336.313

[[goal]]
figure = "die_height_um"
min = 204.659
max = 204.661

# Placed cells, at most the specification's 160,000
[[goal]]
figure = "placed_cells"
max = 160000
