# Port partition, hardened four times at the top
include = "signoff/rxb_port.limits.toml"
design = "designs/rxb_port.json"

[files]
synth = "build/rxb_port/synth.v"
def = "build/rxb_port/final.def"
gds = "build/rxb_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL only declares the scan ports"

# Port budgets derived from the top's (see the partition SDC): core side
# gets the top's budget, the strip buffer and the 250 ps cclk tree
[[timing.port]]
name = "wr_*"
input_ns = [-0.25, 0.43]
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rq_*"
input_ns = [-0.25, 0.385]
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_*"
input_ns = [-0.25, 0.385]
output_ns = [0.0, 0.725]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "crst_n"
input_ns = [-0.25, 0.385]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# exchange side: flop to flop with the top within one xclk cycle
[[timing.port]]
name = "wb_rd_data*"
input_ns = [0.025, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eb_rd_data*"
input_ns = [0.025, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wb_*"
input_ns = [0.025, 0.3]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eb_*"
input_ns = [0.025, 0.3]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sb_*"
input_ns = [0.025, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xrst_n"
input_ns = [0.025, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.25, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.25, 3.02]
output_ns = [0.0, 3.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
