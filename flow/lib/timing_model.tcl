# Timing view of a placed partition

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]

# Load one corner only, since a session with several gives every view the
# slow corner's clock-to-output
set corner $::env(MODEL_CORNER)
foreach lib [dict get $::env(MODEL_LIB_FILES) $corner] {
  read_liberty $lib
}
read_db [stage_path 2_place odb]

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
read_sdc $model_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# write the view from the placed cells and estimated wires
estimate_parasitics -placement
report_wns
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "timing view in $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib"
