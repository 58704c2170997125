# Hand-off netlist and constraints

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]

# open the final database on its extracted wires
# The wires come before the constraints, since the port budgets count from
# the clock arrivals that they give, as in the final stage.
load_corners
read_db [stage_path final odb]
set ::clock_tree_built 1
read_spef [stage_path final spef]
read_modes
set_thread_count $::env(NUM_CORES)

# write the netlist for LVS with fill, taps and supplies
write_verilog -include_pwr_gnd [stage_path final_lvs v]
puts "netlist for LVS in [stage_path final_lvs v]"

# write each mode's constraints as the timer holds them
# The writer names the SS library in every port driver, which a session
# with another corner alone cannot find, so the library name is dropped.
foreach mode {func shift} {
  set written [stage_path final_${mode}_written sdc]
  write_sdc -mode $mode -digits 4 $written
  set source [open $written]
  set text [read $source]
  close $source
  set target [open [stage_path final_$mode sdc] w]
  puts -nonewline $target [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $target
  puts "constraints of $mode in [stage_path final_$mode sdc]"
}
