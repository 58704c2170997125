# Exchange top, fast grade: the specification's limits

kind = "block"
kit = "asap7"

# planned cells of the top alone: twice the estimate of 16,000
cells = 32000

# share of the 3% static drop, the partitions taking 0.5%
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# an SRAM's power follows its access rate: 2 mW at 1,188 MHz
[power]
macro_mw.fakeram_256x128 = 2.2

# exchange clock, 1,306.8 MHz
[[timing.clock]]
name = "xclk"
modes = ["func"]
period_ns = 0.765228
uncertainty_ns = [0.010, 0.02296]

# core clocks, 1,210 MHz each
[[timing.clock]]
name = "cclk*"
modes = ["func"]
period_ns = 0.826446
uncertainty_ns = [0.010, 0.02480]

# fabric clock, 400 MHz
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift, every clock pin at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets are the base grade's in picoseconds: the wires between the
# cores and the exchange, and the cores' pin timing at the slow corner, do
# not get faster with the bin

# write ports; ready takes the read-data output budget
[[timing.port]]
name = "wr*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# read requests; ready takes the read-data output budget
[[timing.port]]
name = "rq*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# read data; ready takes the read-request input budget
[[timing.port]]
name = "rd*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite, unchanged with the fabric clock
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.38]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput of the weakest port, words per 1,000 core cycles
[[goal]]
figure = "bench_write_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_words_per_kcycle"
min = 1000

# uncontended read, request accepted to first word, in core cycles
[[goal]]
figure = "bench_read_latency_core_cycles"
max = 22

# the base grade's outline, so that the fast grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 100356
