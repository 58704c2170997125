# Exchange top with four hardened partitions and 18 SRAMs
include = "signoff/rxb_top.limits.toml"
design = "designs/rxb_top.json"

[files]
synth = "build/rxb_top/synth.v"
def = "build/rxb_top/final.def"
gds = "build/rxb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rxb_port"
lef = "build/rxb_port/rxb_port.lef"
gds = "build/rxb_port/final.gds"
lib = { slow = "build/rxb_port/rxb_port_SS.lib", typical = "build/rxb_port/rxb_port_TT.lib", fast = "build/rxb_port/rxb_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL only declares the scan ports"

# Scan ports and the shift mode's budgets, which the specification leaves to
# the implementation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In scan shift the functional ports keep their functional budgets
[[timing.port]]
name = "wr*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rq*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.38]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "crst*"
modes = ["shift"]
input_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xrst_n"
modes = ["shift"]
input_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "frst_n"
modes = ["shift"]
input_ns = [0.0, 1.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
