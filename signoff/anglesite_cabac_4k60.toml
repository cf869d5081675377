# Anglesite-CABAC 4K60, release 1.4: the two-engine derivative of release 1.2. ECO 1's patched RTL
# at two engines, synthesized and laid out anew in an outline, floorplan and pins of its own.
include = ["signoff/anglesite_cabac_4k60.limits.toml", "signoff/anglesite_cabac_common.toml", "signoff/feed_points_4k60.toml"]
name = "anglesite_cabac_4k60"
design = "design_4k60.json"

# Modes. The constraints read the revision's function period of core_clk (ps) from FUNC_PERIOD_PS,
# which the make files set for synthesis and layout. No line of them depends on the engine count.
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

# The derivative's own synthesis of its source copy, against which its layout is proved
[files]
synth = "build/flow_4k60/1_synth.v"
def = "build/flow_4k60/6_final.def"
gds = "build/flow_4k60/6_final.gds"

# Outline from the derivative's synthesis at 60% starting utilization, 1.6:1, after the placed
# trial of run 023 (plan, two-engine derivative, outline)
[[goal]]
figure = "die_width_um"
min = 304.991
max = 304.993

[[goal]]
figure = "die_height_um"
min = 191.429
max = 191.431

# Placed cells, at most the derivative's 96,000
[[goal]]
figure = "placed_cells"
max = 96000
