# Elorn-CAL lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at the specification's 58% lane utilization, short side south (61.56 x 125.82 um)
[[goal]]
figure = "die_area_um2"
max = 7750
