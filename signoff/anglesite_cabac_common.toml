# Anglesite-CABAC, what every revision shares: macros, scan, ports, crossings, power. Each
# revision's configuration names its modes, with its function period.
patience = 3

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

# In test mode the ring reset pin drives the ring node's registers directly, and the core reset pin
# the reset distribution register, which reaches each unit through the unit's reset register (both
# scan flops)
[[timing.port]]
name = "*_rst_n"
modes = ["capture", "shift"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

# Reserved input bits
[[allow]]
what = "unread_input"
names = ["pa_data[48]", "pa_data[49]", "pa_data[50]", "pa_data[51]", "pa_data[52]", "pa_data[53]", "pa_data[54]", "pa_data[55]", "pa_data[56]", "pa_data[57]", "pa_data[58]", "pa_data[59]", "pa_data[60]", "pa_data[61]", "pa_data[62]", "pa_data[63]"]
reason = "pa_data[63:48] is reserved in the pre-analysis record and sent as zero (interface, pre-analysis records); the block reads no reserved bit"

# Clock-domain crossings between core_clk and ring_clk, and the reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset pin: asserted asynchronously, released through the two-stage reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "ring reset pin: asserted asynchronously, released through the two-stage reset synchronizer of ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acc_req", "u_reg_file.acc_ack", "core_rst_state"]
reason = "four-phase register access: the ring's request level and the core's acknowledge level each cross through a two-flop synchronizer; the core's reset state reaches the ring node through one too, so that accesses are refused while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.acc_addr", "u_ring_node.acc_wdata", "u_ring_node.acc_write"]
to = ["u_reg_file.access_addr", "u_reg_file.access_wdata", "u_reg_file.access_write"]
reason = "held by the ring node from before the request rises until the acknowledge is seen; captured by the register file through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.acc_rdata", "u_reg_file.acc_status"]
to = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "held by the register file while the acknowledge is high; captured by the ring node through a clock gate enabled by the synchronized acknowledge"

# Power on the workload run; each SRAM counts 2.5 mW at full activity, which
# its Liberty clock energy already gives (see the power record in runs/).
# Feed points for the IR check are in signoff/feed_points.toml.
[power]
mode = "func"

# Quantizer answer within 10 cycles of its request (specification, quantizer interface)
[[goal]]
figure = "bench_qp_latency_cycles"
max = 10
