# Slice limits
kind = "block"
kit = "asap7"

# The planned size is 24,000 cells, and the ceiling is twice that.
cells = 48000

[limits]
# The drop is 3% at 1.25 times peak power, so 2.4% at peak. The slice takes 0.5 and the top 1.9.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# lookup clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze: 180.576 x 172.530 um, the core sized for 53% utilization
[[goal]]
figure = "die_area_um2"
max = 31155
