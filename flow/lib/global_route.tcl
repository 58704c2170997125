# Global routing and timing repair on its wires

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
open_stage_corners 3_cts
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)

# route without overflow, which stops the stage
global_route -verbose -congestion_report_file [stage_path 4_grt_congestion rpt]
estimate_parasitics -global_routing
read_modes
report_stage 4_grt_routed

# repair limits, setup and hold on the routed wires
repair_design
repair_setup_hold
restore_port_buffers

# legalize the repairs and route the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_path 4_grt_congestion rpt]
check_placement -verbose

# check antennas on the global routes
check_antennas -report_file [stage_path 4_grt_antenna rpt]

save_stage 4_grt

# report slack, trees and hold buffers
estimate_parasitics -global_routing
report_design_area
report_stage 4_grt
report_checks -path_delay max -scene SS -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scene FF -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
