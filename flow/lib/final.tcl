# Fill, checks and the final database, netlist and parasitics

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
open_stage_corners 6_eco

# fill every gap in the rows and tie the fill to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# check the routes against the rules and stop on any violation
detailed_route -check_only -output_drc [stage_path final_drc rpt]
if {[file size [stage_path final_drc rpt]] > 0} {
  error "final: the router's checker left violations in [stage_path final_drc rpt]"
}
if {[check_antennas -report_file [stage_path final_antenna rpt]] > 0} {
  error "final: antenna violations in [stage_path final_antenna rpt]"
}

# save before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [stage_path final v]

# extract the routed wires and time every corner on them
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [stage_path final spef]
read_spef [stage_path final spef]
read_modes
report_design_area
report_stage final
report_checks -path_delay max -scene SS -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scene FF -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
