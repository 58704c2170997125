# Detailed routing

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
open_stage_corners 4_grt

# start only from global routes that nearly meet setup
estimate_parasitics -global_routing
set setup [worst_slack SS max]
if {$setup < -$::env(ROUTE_SETUP_LIMIT)} {
  error "route: setup at SS is $setup ps on the global routes, beyond -$::env(ROUTE_SETUP_LIMIT) ps; mend it there first"
}

# route on the global guides, stopping a run that does not converge
set route_args [list -output_drc [stage_path 5_route_drc rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
detailed_route {*}$route_args

# cure antennas, if any, and route again
if {[check_antennas -report_file [stage_path 5_route_antenna rpt]] > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  check_antennas -report_file [stage_path 5_route_antenna rpt]
}

save_stage 5_route
