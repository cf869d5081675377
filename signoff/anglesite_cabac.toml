# Anglesite-CABAC, tall revision
include = "signoff/anglesite_cabac.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/anglesite_cabac.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/anglesite_cabac.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anglesite_cabac.sdc"]

# SRAMs without a simulation model in the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Port environment beyond the locked limits. The locked entries cover func
# and capture; the shift mode keeps the same budgets on the interfaces.
[[timing.port]]
name = "pa_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "se_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qreq_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qp_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bs_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports, at a fifth of the shift period
[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# Reset pins: asynchronous in function mode, bounded into reset_sync
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0, 0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0, 0]
driver = "BUFx4_ASAP7_75t_R"

# In test mode the reset pins drive the registers directly
[[timing.port]]
name = "*_rst_n"
modes = ["capture", "shift"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"
