# Timing view of a placed partition

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]

# Load one corner only, since a session with several gives every view the
# slow corner's clock-to-output
set corner $::env(MODEL_CORNER)
foreach lib [dict get $::env(MODEL_LIB_FILES) $corner] {
  read_liberty $lib
}
set stage [expr {[info exists ::env(MODEL_STAGE)] ? $::env(MODEL_STAGE) : "2_place"}]
read_db [stage_path $stage odb]
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}

# Read the constraints without the port drivers, as the model would
# otherwise count the clock port's driving cell into every arc
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set model_sdc [stage_path model_$corner sdc]
set target [open $model_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $target $line
  }
}
close $target
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# Take the extracted wires of a routed stage, else estimate them from the
# placed cells; the wires come first, as the port budgets count from the
# clock arrivals that they give
if {[file exists [stage_path $stage spef]]} {
  read_spef [stage_path $stage spef]
  read_sdc $model_sdc
} else {
  read_sdc $model_sdc
  estimate_parasitics -placement
}
report_wns
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "timing view in $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib"
