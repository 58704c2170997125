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

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
}
