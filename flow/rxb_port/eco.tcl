# Port partition ECO settings

# repair margins, in ps
# Ends under these margins on the extracted wires are repaired up to them.
# Setup keeps 12 ps because the write port's inputs lose more in flat timing
# than the partition's budget allows: the top's port buffer and wire took
# 24 ps of the 20 ps that the 430 ps input budget leaves, and with 5 ps
# here flat timing missed by 1.7 ps. Hold keeps 2 ps: on the routed r08
# layout the flow's extracted worst hold came within 0.6 ps of sign-off's.
# Each yields to an environment variable of the same name.
set margins {ECO_SETUP_MARGIN 12 ECO_HOLD_MARGIN 2}
foreach {name value} $margins {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# ports held constant in the functional mode, with their values there
set ::env(ECO_HELD_PORTS) {scan_en 0}
