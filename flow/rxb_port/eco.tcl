# Port partition ECO settings

# repair margins, in ps
# Ends under these margins on the extracted wires are repaired up to them.
# They lie below the earlier stages' 15 ps, which cover the error of the
# wire estimates: on the routed r08 layout the flow's extracted worst setup
# and hold came within 0.6 ps of sign-off's. Each yields to an environment
# variable of the same name.
set margins {ECO_SETUP_MARGIN 5 ECO_HOLD_MARGIN 2}
foreach {name value} $margins {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# ports held constant in the functional mode, with their values there
set ::env(ECO_HELD_PORTS) {scan_en 0}
