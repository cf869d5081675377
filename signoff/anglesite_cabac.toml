# Anglesite-CABAC, tall revision
include = ["signoff/anglesite_cabac.limits.toml", "signoff/anglesite_cabac_common.toml", "signoff/feed_points.toml"]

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
