# Floorplan check case settings with a spare group

source [file join [file dirname [info script]] floorplan_small.tcl]
set ::env(SPARE_GROUPS) {
  {unit {^first$} {}}
}
