# Checks of a placed level

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
open_stage 2_place
set failures 0

# check legality of cells and macros
if {[catch {check_placement -verbose} message]} {
  puts "check: placement: $message"
  incr failures
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "check: macro [$inst getName] is not fixed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check: macro [$inst getName] lies outside the die"
    incr failures
  }
}

# check that every supply net is in one piece and reaches every cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: power grid $net: $message"
    incr failures
  }
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "check: [$inst getName]/[$mterm getName] is on no supply net"
      incr failures
    }
  }
}

# check that every endpoint is constrained
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  puts "check: unconstrained endpoints or unclocked registers, listed above"
  incr failures
}

# write the placed netlist for the equivalence check
write_verilog -remove_cells {TAPCELL*} [stage_path 2_place v]

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: placed $::env(DESIGN_NAME) is legal, supplied and constrained"
