# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_FLOP_CELL)]
set inverter_master [$db findMaster $::env(SCAN_INVERTER_CELL)]
set swapped 0
set inverted 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $::env(SCAN_FLOP_PATTERN) $master_name] || [$inst getMaster] == $scan_master} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output_pin [expr {[$inst findITerm QN] != "NULL" ? "QN" : "Q"}]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  # keep the instance name so that equivalence and the reports still match registers
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  if {$output_pin == "QN"} {
    if {$output != "NULL"} {
      [$flop findITerm QN] connect $output
    }
  } elseif {$output != "NULL"} {
    # restore the true output behind an inverter, so the register keeps its polarity
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inv"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  incr swapped
}

# stop on a register kind that the swap cannot take
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && $master != $scan_master && ![regexp $::env(SCAN_CLOCK_GATE_PATTERN) [$master getName]]} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }
}
puts "scan swap: $swapped flops to [$scan_master getName], $inverted of them with an output inverter"
