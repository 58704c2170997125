# Port partition: the specification's limits

kind = "block"
kit = "asap7"

# planned cells: twice the estimate of 24,000
cells = 48000

# share of the 3% static drop left after the top's 2.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# exchange clock, 1,188 MHz
[[timing.clock]]
name = "xclk"
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.010, 0.02526]

# core clock, 1,100 MHz
[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 0.90909
uncertainty_ns = [0.010, 0.02728]

# scan shift, every clock pin at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline at RTL freeze: a 21.816 x 175.77 um core at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 4050
