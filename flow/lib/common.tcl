# Shared flow procedures

proc level_file {name} {
  return $::env(FLOW_DIR)/$::env(DESIGN_NAME)/$name
}

proc stage_path {stage suffix} {
  return $::env(RESULTS_DIR)/$stage.$suffix
}

# Read the libraries, the netlist and the constraints
proc load_design {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  load_liberty
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
  read_sdc $::env(SDC_FILE)
  load_wire_model
}

proc load_liberty {} {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

proc load_wire_model {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_thread_count $::env(NUM_CORES)
}

# Open a saved stage with its constraints
proc open_stage {stage} {
  load_liberty
  read_db [stage_path $stage odb]
  read_sdc $::env(SDC_FILE)
  load_wire_model
}

# Save a stage for this flow and as DEF for other tools
proc save_stage {stage} {
  write_db [stage_path $stage odb]
  write_def [stage_path $stage def]
  puts "saved stage $stage in $::env(RESULTS_DIR)"
}

proc track_grid {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis == "x"} {
    return [list [lindex [$grid getGridX] 0] [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
  }
  return [list [lindex [$grid getGridY] 0] [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
}

# Spread ports evenly over one band of one die edge, on tracks of the layer
proc place_port_band {ports side layer low high} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$side == "north" || $side == "south"} {
    lassign [track_grid $layer x] origin pitch
  } else {
    lassign [track_grid $layer y] origin pitch
  }
  set step [expr {($high - $low) * $dbu / $count}]
  if {$step < 2 * $pitch} {
    error "band $side $low-$high on $layer is too narrow for $count ports"
  }
  set index 0
  foreach port $ports {
    set along [expr {round($low * $dbu + ($index + 0.5) * $step)}]
    set along [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]
    switch $side {
      north { set location [list [expr {$along / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list [expr {$along / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] [expr {$along / double($dbu)}]] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] [expr {$along / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $::env(PIN_SIZE_$layer) \
      -force_to_die_boundary -placed_status
    incr index
  }
  puts "placed $count ports on $side $layer from $low to $high um"
}

# Names of the ports that match any of the patterns, bus bits in order
proc ports_matching {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -unique $names]
}

# Area of the standard cells with every flop counted as the scan flop
proc scan_cell_area {} {
  set db [ord::get_db]
  set scan_master [$db findMaster $::env(SCAN_FLOP_CELL)]
  set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
      continue
    }
    if {[regexp $::env(SCAN_FLOP_PATTERN) [$master getName]]} {
      set area [expr {$area + $scan_area}]
    } else {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / double($dbu * $dbu)}]
}

# Move the registers that drive the named output ports to their pins
# A core-side output keeps about 180 ps for clock-to-output, so its register
# must sit by the pin. Global placement can leave one in the middle of the
# column, between the logic that feeds it and its scan neighbors. Each one
# farther than reach from its pin moves beside it, with the buffers and
# inverters between them, and the detailed placement legalizes them.
proc pull_port_registers {patterns reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach name [ports_matching $patterns] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] != "OUTPUT"} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set target_x [expr {max([$core xMin], min($pin_x, [$core xMax]))}]
    set target_y [expr {max([$core yMin], min($pin_y, [$core yMax]))}]
    set chain {}
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net != "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver == ""} {
        break
      }
      lappend chain $driver
      if {[[$driver getMaster] isSequential]} {
        break
      }
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        set chain {}
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {[llength $chain] == 0 || ![[[lindex $chain end] getMaster] isSequential]} {
      continue
    }
    lassign [[lindex $chain end] getLocation] x y
    if {abs($x - $target_x) + abs($y - $target_y) <= $reach * $dbu} {
      continue
    }
    foreach inst $chain {
      set master [$inst getMaster]
      $inst setLocation [expr {min($target_x, [$core xMax] - [$master getWidth])}] \
        [expr {min($target_y, [$core yMax] - [$master getHeight])}]
    }
    puts "place: [[lindex $chain end] getName] moved beside port $name"
    incr moved
  }
  puts "place: $moved port registers moved to their pins"
}

# Move the register that each named input port drives alone to its pin
# A raw reset's bound runs from its pin to its synchronizer's first stage,
# which global placement can pull far from the pin toward the loads of the
# second stage. The detailed placement legalizes the moved registers.
proc pull_input_registers {patterns reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach name [ports_matching $patterns] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] != "INPUT"} {
      error "pull_input_registers: $name is no input port"
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![[$inst getMaster] isSequential]} {
      error "pull_input_registers: $name drives more than one register"
    }
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set target_x [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - [$master getWidth]))}]
    set target_y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [$master getHeight]))}]
    lassign [$inst getLocation] x y
    if {abs($x - $target_x) + abs($y - $target_y) <= $reach * $dbu} {
      continue
    }
    $inst setLocation $target_x $target_y
    puts "place: [$inst getName] moved beside port $name"
    incr moved
  }
  puts "place: $moved input registers moved to their pins"
}

# Registers that drive the named output ports, through buffers and inverters
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set registers {}
  foreach name [ports_matching $patterns] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] != "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net != "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver == "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        break
      }
      set input [only_input $inst]
      if {$input == "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [lsort -unique $registers]
}

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
}

# Read each corner's Liberty under its own corner
proc load_corners {} {
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib [dict get $::env(CORNER_LIB_FILES) $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the constraints of both modes, each timed at every corner
# Repair then holds hold in scan shift as well, where the two clocks are
# timed together and their crossings keep a hold check.
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set ::timing_scenes $::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    if {"${corner}_shift" ni [lmap scene [sta::scenes] {$scene name}]} {
      define_scene ${corner}_shift -mode shift -liberty [dict get $::env(CORNER_LIB_FILES) $corner]
    }
    lappend ::timing_scenes ${corner}_shift
  }
  set_mode func
}

# Run a script in each mode
proc in_modes {script} {
  foreach mode {func shift} {
    set_mode $mode
    uplevel 1 $script
  }
  set_mode func
}

# Open a saved stage at every corner and in both modes, with the port
# budgets counted from the built tree
proc open_stage_corners {stage} {
  load_corners
  read_db [stage_path $stage odb]
  set ::clock_tree_built 1
  read_modes
  load_wire_model
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Hold need of a port's least demanding end at one scene, in ps
# An end that meets the margin already gives a need of zero or less.
proc port_hold_need {port scene} {
  set paths [find_timing_paths -from $port -scene $scene -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set slacks [lmap path $paths {get_property $path slack}]
  return [expr {$::env(HOLD_MARGIN) - [tcl::mathfunc::max {*}$slacks]}]
}

# Pad each core-side input once, ahead of its fan-out
# Per-end repair would pad each of the dozen FIFO entries behind an input on
# its own. A chain of delay cells between the port and its buffer serves them
# all. Sized by the least demanding end at every hold scene, it pads no end
# beyond the hold margin, and per-end repair then tops up the rest.
proc pad_port_inputs {} {
  set cell [lindex [get_lib_cells */$::env(HOLD_CHAIN_CELL)] 0]
  set padded 0
  set cells 0
  foreach port [get_ports $::env(HOLD_PADDED_INPUTS)] {
    set counts {}
    foreach scene $::timing_scenes {
      set_mode [expr {[string match *_shift $scene] ? "shift" : "func"}]
      set need [port_hold_need $port $scene]
      if {$need ne ""} {
        set step [dict get $::env(HOLD_CHAIN_STEP) [string map {_shift ""} $scene]]
        lappend counts [expr {int(floor($need / $step))}]
      }
    }
    set_mode func
    if {[llength $counts] == 0 || [set count [tcl::mathfunc::min {*}$counts]] <= 0} {
      continue
    }
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name hold_chain -net_name hold_chain_net
    }
    incr padded
    incr cells $count
  }
  puts "hold: $padded inputs padded ahead of their fan-out with $cells $::env(HOLD_CHAIN_CELL)"
}

# Repair setup, then hold
# The kit's delay cells serve hold repair alone, and are barred again after
# it. Scan data pins get their own, smaller margin: thousands of them sit a
# few ps above zero on flop-to-flop wires that routing hardly changes, and the
# full margin on each would cost more than the whole budget.
proc repair_setup_hold {} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  open_hold_cells
  pad_port_inputs
  set scan_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == $::env(SCAN_DATA_PIN)"]
  in_modes {
    set_false_path -hold -to $scan_pins
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  in_modes {
    unset_path_exceptions -hold -to $scan_pins
  }
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN)
  close_hold_cells
}

# Free the cells that serve hold repair alone, and bar those that the level
# keeps out of it (HOLD_BARRED_CELLS, where set)
proc open_hold_cells {} {
  set ::hold_cells {}
  if {[llength $::env(HOLD_CELLS)]} {
    set ::hold_cells [get_lib_cells [lmap name $::env(HOLD_CELLS) {string cat */ $name}]]
    unset_dont_use $::hold_cells
  }
  set ::hold_barred_cells {}
  if {[info exists ::env(HOLD_BARRED_CELLS)]} {
    set ::hold_barred_cells [get_lib_cells [lmap name $::env(HOLD_BARRED_CELLS) {string cat */ $name}]]
    set_dont_use $::hold_barred_cells
  }
}

# Bar the hold cells again and free the barred ones
proc close_hold_cells {} {
  if {[llength $::hold_cells]} {
    set_dont_use $::hold_cells
  }
  if {[llength $::hold_barred_cells]} {
    unset_dont_use $::hold_barred_cells
  }
}

# Put a buffer back at each port that repair left without one
# Setup repair may remove port buffers, and sign-off wants a buffer between
# every switching port and the logic.
proc restore_port_buffers {} {
  set restored {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      set cell [get_lib_cells -quiet */[$master getName]]
      if {$cell ne "" && [get_property [lindex $cell 0] is_buffer]} {
        continue
      }
    }
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer -net_name port_net
    lappend restored [$bterm getName]
  }
  puts "ports: [llength $restored] port buffers put back: [lsort -dictionary $restored]"
}

# Standard-cell and hold-buffer area, without taps and fill
proc hold_buffer_share {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cells [expr {$cells + $area}]
    if {[regexp $::env(HOLD_BUFFER_PATTERN) [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  return [list $cells $hold $count]
}

# Rising-edge arrival of a clock at a pin, midway between early and late
proc clock_arrival {clock pin scene} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Latency of one clock at its register clock pins, without clock gates, macros and memories
proc register_arrivals {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[regexp $::env(SCAN_CLOCK_GATE_PATTERN) [get_property $inst ref_name]] || [get_property $inst is_macro]
        || [get_property $inst is_memory]} {
      continue
    }
    set arrival [clock_arrival $clock $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Latency of one clock at the clock pins of macros and memories, by master
proc macro_arrivals {clock scene} {
  set found [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    if {![get_property $inst is_macro] && ![get_property $inst is_memory]} {
      continue
    }
    set arrival [clock_arrival $clock $pin $scene]
    if {$arrival ne ""} {
      dict lappend found [get_property $inst ref_name] $arrival
    }
  }
  return $found
}

# Give every clock gate's branch a tree
# The tree builder may leave a gate that drives few registers with none, and
# a register on a bare gate output counts as an ideal clock at sign-off.
proc buffer_gated_branches {} {
  set bare 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $::env(SCAN_CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$inst getMaster] && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers > 0} {
      insert_buffer -net [$net getName] -buffer_cell $::env(GATED_BRANCH_BUFFER) \
        -buffer_name [$inst getName]_branch -net_name [$net getName]_branch
      incr bare
    }
  }
  puts "clock: $bare gated branches without a tree got a buffer"
}

# Worst slack of one scene, in ps
proc worst_slack {scene delay} {
  set slacks [lmap path [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1] {
    get_property $path slack
  }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

# Report slack per corner, the trees and the hold buffers of a stage
proc report_stage {stage} {
  set lines {}
  foreach scene $::timing_scenes {
    foreach {kind delay} {setup max hold min} {
      set worst [worst_slack $scene $delay]
      set total 0.0
      foreach path [find_timing_paths -scene $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend lines [format "%-10s %-8s %-5s worst %9.2f ps  total %10.1f ps" $stage $scene $kind $worst $total]
    }
  }
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach scene $::env(TIMING_CORNERS) {
      set arrivals [register_arrivals $clock $scene]
      set mean ""
      if {[llength $arrivals] == 0} {
        lappend lines [format "%-10s %-3s clock %-5s no register arrivals" $stage $scene $clock]
      } else {
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend lines [format "%-10s %-3s clock %-5s registers %5d  insertion %6.1f to %6.1f ps  mean %6.1f  skew %5.1f ps" \
          $stage $scene $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
      }
      dict for {master pins} [macro_arrivals $clock $scene] {
        set early [tcl::mathfunc::min {*}$pins]
        set late [tcl::mathfunc::max {*}$pins]
        set line [format "%-10s %-3s clock %-5s %-16s %3d pins at %6.1f to %6.1f ps" \
          $stage $scene $clock $master [llength $pins] $early $late]
        if {$mean ne ""} {
          append line [format ", %5.1f to %5.1f ps before the register mean" [expr {$mean - $late}] [expr {$mean - $early}]]
        }
        lappend lines $line
      }
    }
  }
  lassign [hold_buffer_share] cells hold count
  lappend lines [format "%-10s hold buffers %d, %.1f um2 of %.1f um2 standard cells (%.2f%%, budget %s%%)" \
    $stage $count $hold $cells [expr {100.0 * $hold / $cells}] $::env(HOLD_BUFFER_BUDGET)]
  set report [open [stage_path $stage rpt] w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# Netlist queries shared by the scan and spare cell scripts
proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc only_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp $::env(SCAN_CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [only_input $inst]
      if {$iterm == "NULL"} {
        return ""
      }
    }
  }
  return ""
}
