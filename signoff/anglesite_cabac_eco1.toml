# Anglesite-CABAC, release 1.2: the short revision of release 1.1 with ECO 1 (input hold, stray band flag)
include = ["signoff/anglesite_cabac.limits.toml", "signoff/anglesite_cabac_common.toml", "signoff/feed_points_short.toml"]
name = "anglesite_cabac-eco1"
design = "design_eco1.json"

# The synthesized netlist of the patched RTL, against which the ECO netlist is proved
[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

# Outline of the short revision
[[goal]]
figure = "die_width_um"
min = 336.311
max = 336.313

[[goal]]
figure = "die_height_um"
min = 204.659
max = 204.661
