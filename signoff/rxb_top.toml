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
