# SDC check on a netlist
#
# Runs in OpenSTA. The caller fails the check on any warning or error in the
# log. With CHECK_MODEL set it also writes a timing model of the level, which
# the level above reads in place of a black box.

foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $env(CHECK_NETLIST)
link_design $env(CHECK_TOP)

# Read the constraints
puts "check_sdc: reading $env(CHECK_SDC)"
read_sdc $env(CHECK_SDC)

# Open the clock gates in shift
# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# and leaves its registers untimed. Hold the gates' own test pins at 0 here
# only, which clocks those registers as the shift mode does.
if {[info exists env(CHECK_OPEN_GATES)] && $env(CHECK_OPEN_GATES)} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    puts "check_sdc: holding the test pin of [llength $gates] clock gates at 0"
    if {[llength $gates]} {
        set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
    }
}

# Report unconstrained and unclocked points
puts "check_sdc: check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Show the worst paths of each clock
report_checks -path_delay min_max -group_path_count 2 -format end
report_clock_properties

# Write the model for the level above
if {[info exists env(CHECK_MODEL)] && $env(CHECK_MODEL) ne ""} {
    puts "check_sdc: writing $env(CHECK_MODEL)"
    write_timing_model -library_name $env(CHECK_TOP) $env(CHECK_MODEL)
}
