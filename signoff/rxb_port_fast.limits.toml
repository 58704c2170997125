# Port partition, fast grade: the specification's limits

kind = "block"
kit = "asap7"

# planned cells: twice the estimate of 24,000
cells = 48000

# share of the 3% static drop left after the top's 2.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# exchange clock, 1,306.8 MHz
[[timing.clock]]
name = "xclk"
modes = ["func"]
period_ns = 0.765228
uncertainty_ns = [0.010, 0.02296]

# core clock, 1,210 MHz
[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 0.826446
uncertainty_ns = [0.010, 0.02480]

# scan shift, every clock pin at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# the base grade's outline, so that the fast grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 4050
