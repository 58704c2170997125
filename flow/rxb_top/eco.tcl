# Exchange top ECO settings

# repair margins, in ps
# Ends under these margins on the extracted wires are repaired up to them.
# On the routed r09 layout the flow's extracted worst hold came within
# 0.1 ps of sign-off's, and its worst setup read 8.4 ps low. Each yields to
# an environment variable of the same name.
set margins {ECO_SETUP_MARGIN 5 ECO_HOLD_MARGIN 2}
foreach {name value} $margins {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# ports held constant in the functional mode, with their values there
set ::env(ECO_HELD_PORTS) {scan_en 0}
