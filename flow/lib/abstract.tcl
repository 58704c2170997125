# Abstract view of a placed partition

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
open_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "2_place"}]
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "abstract in $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef"
