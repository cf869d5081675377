# Anglesite-CABAC, release 1.2: the short revision of release 1.1 with ECO 1 (input hold, stray band flag)
include = ["signoff/anglesite_cabac.limits.toml", "signoff/anglesite_cabac_common.toml", "signoff/feed_points_short.toml"]
name = "anglesite_cabac-eco1"
design = "design_eco1.json"

# The synthesized netlist of the patched RTL, against which the ECO netlist is proved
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

# The ECO starts from the short revision's final layout of release 1.1 and may add cells and wires
# only. Ports, pins, their order, the outline, every start cell's place and the clock tree stay.
# The tree gains four sinks, the new flops of the ECO, each on the clock leaf of a register of its
# own unit: SE_HOLD (CONTROL[0]) and the SE_BAND event, its STATUS event register and its sticky
# flag (STATUS[5]).
[frozen]
start = "build/flow_short/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_file.se_hold$_DFFE_PP_", "u_se_demux.err_se_band$_DFF_P_", "u_reg_file.events[5]$_DFF_P_", "u_reg_file.status_flags[5]$_DFF_P_"]
reason = "ECO 1 adds four flops (SE_HOLD, the SE_BAND event, its STATUS event register and the STATUS.SE_BAND flag), each a new sink on an existing clock leaf of core_clk; it removes and replaces no cell"

# The ECO's own figures, from its plan (runs/): 45 gates and 4 flops added, none removed, and the
# nets that the edit touches (93) with room for those that the router moves beside them
[[goal]]
figure = "cells_added"
max = 49

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120

# Release 1.1's area and power goals of the short revision still hold
[[goal]]
figure = "cell_area_um2"
max = 20430

[[goal]]
figure = "power_mw"
max = 125.13
