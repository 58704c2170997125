# Clock tree and timing repair on the built tree

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
load_corners
read_db [stage_path 2_place odb]
read_modes
load_wire_model
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# build the trees
source [level_file clock.tcl]
detailed_placement

# count the port budgets from the real arrivals
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes
report_stage 3_cts_built

# repair setup, then hold, then legalize
repair_setup_hold
restore_port_buffers
detailed_placement
check_placement -verbose

save_stage 3_cts

# report slack, trees and hold buffers
estimate_parasitics -placement
report_design_area
report_stage 3_cts
report_checks -path_delay max -scene SS -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scene FF -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
