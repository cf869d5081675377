# Anglesite-CABAC, release 1.5: release 1.2 with ECO 2 (ring framing after a ring reset, a band's
# second NAL unit, the answers while a count arrives, the count's bound). The mended RTL is
# synthesized and laid out anew at 909 ps, in the short revision's outline and pins, as the grade is.
include = ["signoff/anglesite_cabac.limits.toml", "signoff/anglesite_cabac_common.toml", "signoff/feed_points_short.toml"]
name = "anglesite_cabac-eco2"
design = "design_eco2.json"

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

# The revision's own synthesis of the mended copy, against which its layout is proved
[files]
synth = "build/flow_eco2/1_synth.v"
def = "build/flow_eco2/6_final.def"
gds = "build/flow_eco2/6_final.gds"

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
