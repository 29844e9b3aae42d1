# Mahseer-GPL limits
kind = "block"
kit = "asap7"

# The planned size is 13,000 cells at this level, and the ceiling is twice that.
cells = 26000

[limits]
# The drop is 3% at 1.25 times peak power, so 2.4% at peak. The top takes 1.9 and the slice 0.5.
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func", "sw_off"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "bus_clk"
modes = ["func", "sw_off"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "pclk"
modes = ["func", "sw_off"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# descriptor ports
[[timing.port]]
name = "desc*"
modes = ["func", "sw_off"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# result ports
[[timing.port]]
name = "res*"
modes = ["func", "sw_off"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# buffer bus
[[timing.port]]
name = "bus_in_*"
modes = ["func", "sw_off"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bus_out_*"
modes = ["func", "sw_off"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "sw_off"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency
# 400G of 64-byte packets, with 20 bytes of preamble and gap each, is 595.24 M packets/s.
[[goal]]
figure = "bench_lookup_mps"
min = 595.24

[[goal]]
figure = "bench_latency_cycles"
max = 14

# outline at RTL freeze: 439.776 x 734.130 um, two columns of four slices with the spine between
[[goal]]
figure = "die_area_um2"
max = 322854
