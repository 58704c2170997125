# Global and detailed placement

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
open_stage 1_floorplan
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# spread the cells once to give the scan chains their order
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(GPL_SEED)

# add the spare cell groups where their units now lie, ahead of the chains
# The groups stay fixed through the second placement, which would otherwise
# pull them apart along their scan links.
if {[info exists ::env(SPARE_GROUPS)]} {
  source $::env(FLOW_DIR)/lib/spares.tcl
}
if {[info exists ::env(SCAN_CHAINS)]} {
  source $::env(FLOW_DIR)/scan/stitch.tcl
}

# give the core-side output registers their own scan flop, where the level
# names one; the chains are stitched by now, and the flop keeps its pins
if {[info exists ::env(PORT_REGISTER_CELL)]} {
  set master [[ord::get_db] findMaster $::env(PORT_REGISTER_CELL)]
  set registers [port_registers $::env(PORT_REGISTER_PORTS)]
  foreach inst $registers {
    $inst swapMaster $master
  }
  puts "scan: [llength $registers] output registers to $::env(PORT_REGISTER_CELL)"
}

# place again with the chains and the scan enable tree, driven by timing
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(GPL_SEED) -timing_driven
if {[info exists ::env(PORT_REGISTER_PORTS)]} {
  pull_port_registers $::env(PORT_REGISTER_PORTS) $::env(PORT_REGISTER_REACH)
}
if {[info exists ::env(INPUT_REGISTER_PORTS)]} {
  pull_input_registers $::env(INPUT_REGISTER_PORTS) $::env(INPUT_REGISTER_REACH)
}

# buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
if {$::env(PLACE_BUFFER_PORTS)} {
  buffer_ports
}
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# free the spare cells again for the later stages
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# join the supplies of the cells added since the floorplan
global_connect

save_stage 2_place

# report utilization and the worst setup paths
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
