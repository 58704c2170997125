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
