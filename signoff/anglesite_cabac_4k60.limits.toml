# Anglesite-CABAC 4K60: the specification's limits for the two-engine derivative, which holds
# 4K 60p at Class 480 at the same clocks
kind = "block"
kit = "asap7"
# two engines take about 40% off the planned 80,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock: 1.1 GHz in function, 100 MHz stuck-at capture and shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ring clock: 100 MHz in every mode, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west activity input: pre-analysis is two blocks away
[[timing.port]]
name = "pa_*"
modes = ["func", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# west syntax-element input
[[timing.port]]
name = "se_*"
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# west quantizer request and output
[[timing.port]]
name = "qreq_*"
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qp_*"
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east bitstream output
[[timing.port]]
name = "bs_*"
modes = ["func", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# south register ring, on the ring clock in every mode
[[timing.port]]
name = "ring_in_*"
modes = ["func", "capture", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "capture", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# 4K 60p Class 480 with one band at 1.6 times its share
[[goal]]
figure = "bench_gbin_per_s"
min = 0.8
