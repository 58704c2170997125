# Post-route ECO

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
source [level_file eco.tcl]
set started [clock seconds]
open_stage_corners 5_route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)

# Extract the routed wires and time every corner in both modes on them
# The constraints are read again after the SPEF, since the port budgets
# count from the clock arrivals on the extracted tree.
proc time_routed_wires {name} {
  puts "eco: extracting the routed wires into $name.spef"
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef [stage_path $name spef]
  foreach scene $::timing_scenes {
    read_spef -corner $scene [stage_path $name spef]
  }
  read_modes
}

# Worst slack and ends under the margin per scene, limit violations per mode
# The names of the ends under the margin in any scene are kept per kind.
proc eco_figures {} {
  set figures [dict create ends [dict create setup {} hold {}]]
  foreach scene $::timing_scenes {
    foreach {kind delay margin} [list setup max $::env(ECO_SETUP_MARGIN) hold min $::env(ECO_HOLD_MARGIN)] {
      set ends 0
      foreach path [find_timing_paths -scene $scene -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max $margin] {
        if {[get_property $path slack] < $margin} {
          incr ends
          dict set figures ends $kind [get_full_name [get_property $path endpoint]] $scene
        }
      }
      dict set figures $scene $kind [list [worst_slack $scene $delay] $ends]
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    dict set figures $mode limits [list [sta::max_slew_violation_count] \
      [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  }
  set_mode func
  free_held_ports
  dict set figures free limits [list [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  hold_free_ports
  return $figures
}

# Free and hold again the ports that the functional mode holds constant
# The timer computes no slew on a net that case analysis holds, but the
# sign-off judges the slew of every net, and at the top a scan enable
# branch of 220 um read 0.43 ns against 0.32. Limits are therefore also
# counted and repaired with these ports free.
proc free_held_ports {} {
  set_mode func
  foreach {port value} $::env(ECO_HELD_PORTS) {
    unset_case_analysis [get_ports $port]
  }
}

proc hold_free_ports {} {
  set_mode func
  foreach {port value} $::env(ECO_HELD_PORTS) {
    set_case_analysis $value [get_ports $port]
  }
}

# Report lines of one set of figures: setup at SS, hold at SS and FF
proc figure_lines {phase figures} {
  set lines {}
  foreach mode {func shift} {
    set suffix [expr {$mode eq "shift" ? "_shift" : ""}]
    foreach {corner kind} {SS setup SS hold FF hold} {
      lassign [dict get $figures $corner$suffix $kind] worst ends
      lappend lines [format "6_eco %-6s %-5s %-2s %-5s worst %9.2f ps, %5d ends under the margin" \
        $phase $mode $corner $kind $worst $ends]
    }
    lassign [dict get $figures $mode limits] slew cap fanout
    lappend lines [format "6_eco %-6s %-5s limits: %d slew, %d capacitance, %d fanout violations" \
      $phase $mode $slew $cap $fanout]
  }
  lassign [dict get $figures free limits] slew cap fanout
  lappend lines [format "6_eco %-6s func with {%s} free, limits: %d slew, %d capacitance, %d fanout violations" \
    $phase [dict keys $::env(ECO_HELD_PORTS)] $slew $cap $fanout]
  return $lines
}

proc write_eco_report {lines} {
  set report [open [stage_path 6_eco rpt] w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# Master, place and orientation of a cell
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [cell_place $inst]
  }
  return $places
}

# Pins of every signal net, each with its cell's master and place
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [cell_place $inst]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# Whether every hold path through a pin keeps a slack at every scene
proc hold_kept {pin keep} {
  set kept 1
  foreach scene $::timing_scenes {
    set_mode [expr {[string match *_shift $scene] ? "shift" : "func"}]
    foreach path [find_timing_paths -through $pin -scene $scene -path_delay min \
        -group_path_count 1 -endpoint_path_count 1] {
      if {[get_property $path slack] < $keep} {
        set kept 0
      }
    }
    if {!$kept} {
      break
    }
  }
  set_mode func
  return $kept
}

# Hold cells on setup paths under a slack at SS, each with its setup delay
proc hold_cells_on_setup_paths {slack} {
  set found [dict create]
  foreach path [find_timing_paths -scene SS -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $slack] {
    set before ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set name [get_full_name [get_property $pin instance]]
        if {[regexp $::env(HOLD_BUFFER_PATTERN) $name] && $before ne "" && ![dict exists $found $name]} {
          dict set found $name [list [get_full_name $pin] [expr {$arrival - $before}]]
        }
      }
      set before $arrival
    }
  }
  return $found
}

# Take back hold delay that setup-critical paths carry beyond their need
# Hold is padded at the tree stage, and setup repair later adds buffers and
# inverters on the same paths, so some padding outlives its need. Each hold
# cell on such a path, from the largest setup delay down, takes the fastest
# of the given cells with which every hold path through it keeps the given
# slack at every scene. Only the cell changes, so the routed wires still
# hold and the timer judges each change on them.
proc recover_hold_padding {slack keep cells} {
  set candidates [hold_cells_on_setup_paths $slack]
  set order [lsort -real -decreasing -index 1 [lmap {name found} $candidates {list $name [lindex $found 1]}]]
  set faster [lmap name $cells {lindex [get_lib_cells */$name] 0}]
  set changed 0
  set saved 0.0
  foreach entry $order {
    set name [lindex $entry 0]
    set inst [get_cells $name]
    set pin [get_pins [lindex [dict get $candidates $name] 0]]
    set original [get_property $inst ref_name]
    set rank [lsearch -exact $cells $original]
    if {$rank <= 0} {
      continue
    }
    foreach cell [lrange $faster 0 [expr {$rank - 1}]] {
      replace_cell $inst $cell
      if {[hold_kept $pin $keep]} {
        incr changed
        set saved [expr {$saved + [lindex $entry 1]}]
        break
      }
      replace_cell $inst [lindex $faster $rank]
    }
  }
  puts "eco: hold recovery, [llength $order] hold cells on setup paths under $slack ps, $changed made faster"
  return [list $changed $saved]
}

# time the routed database
time_routed_wires 6_eco_before
set before [eco_figures]
set lines [list [format "6_eco margins: setup %s ps, hold %s ps" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]]
lappend lines {*}[figure_lines before $before]

# decide what to repair
set setup_ends [dict size [dict get $before ends setup]]
set hold_ends [dict get $before ends hold]
set limit_violations 0
foreach mode {func shift free} {
  incr limit_violations [tcl::mathop::+ {*}[dict get $before $mode limits]]
}

# keep the routes as they are when nothing misses
set recovery [info exists ::env(ECO_HOLD_RECOVERY_SLACK)]
if {$setup_ends + [dict size $hold_ends] + $limit_violations == 0 && !$recovery} {
  save_stage 6_eco
  lappend lines "6_eco nothing to repair: saved as 5_route stands, not rerouted"
  lappend lines "6_eco run time [expr {[clock seconds] - $started}] s"
  write_eco_report $lines
  exit
}
puts "eco: repairing $setup_ends setup ends, [dict size $hold_ends] hold ends and $limit_violations limit violations"

# note the cells and net pins as routed
set block [ord::get_db_block]
set places [cell_places]
set pins [net_pins]

# repair limits, setup and hold on the extracted wires
global_route -start_incremental
if {$recovery} {
  lassign [recover_hold_padding $::env(ECO_HOLD_RECOVERY_SLACK) $::env(ECO_HOLD_RECOVERY_KEEP) \
    $::env(ECO_HOLD_RECOVERY_CELLS)] faster setup_delay
  lappend lines [format "6_eco hold recovery: %d hold cells on setup paths under %s ps made faster, keeping %s ps of hold" \
    $faster $::env(ECO_HOLD_RECOVERY_SLACK) $::env(ECO_HOLD_RECOVERY_KEEP)]
}
if {$limit_violations > 0} {
  free_held_ports
  repair_design
  hold_free_ports
}
if {$setup_ends > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}

# pad only the ends under the hold margin
# Hold repair also pads ends that meet the margin narrowly: at the top, 19
# ends under 9 ps took 734 buffers. The other ends are taken out of hold
# timing for the call, as repair_setup_hold does with the scan pins.
if {[dict size $hold_ends] > 0} {
  set meeting {}
  foreach pin [sta::endpoints] {
    if {([get_property $pin is_port] || [get_property $pin direction] eq "input")
        && ![dict exists $hold_ends [get_full_name $pin]]} {
      lappend meeting $pin
    }
  }
  in_modes {
    set_false_path -hold -to $meeting
  }
  open_hold_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  close_hold_cells
  in_modes {
    unset_path_exceptions -hold -to $meeting
  }
}
restore_port_buffers

# lock the cells that kept their master and place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [cell_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# legalize the new and changed cells alone
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# count the changed cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $places $name] ne [cell_place $inst]} {
    incr moved
  }
}
set removed [expr {[dict size $places] - ([llength [$block getInsts]] - $added)}]

# destroy the wires of the nets whose pins changed or moved
set rerouted 0
dict for {name ends} [net_pins] {
  if {[dict exists $pins $name] && [dict get $pins $name] eq $ends} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed; $rerouted nets to route again"

# route the changed nets again
global_route -end_incremental
set route_args [list -output_drc [stage_path 6_eco_route_drc rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
detailed_route {*}$route_args

# cure antennas, if any, and route again
if {[check_antennas -report_file [stage_path 6_eco_antenna rpt]] > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
}

# check the routes and stop on any violation
detailed_route -check_only -output_drc [stage_path 6_eco_drc rpt]
if {![file exists [stage_path 6_eco_drc rpt]] || [file size [stage_path 6_eco_drc rpt]] > 0} {
  error "eco: the router's checker left violations in [stage_path 6_eco_drc rpt]"
}
set antennas [check_antennas -report_file [stage_path 6_eco_antenna rpt]]
if {$antennas > 0} {
  error "eco: $antennas antenna violations in [stage_path 6_eco_antenna rpt]"
}

save_stage 6_eco

# time the new routes and report both sets of figures
time_routed_wires 6_eco
lappend lines [format "6_eco cells: %d added, %d resized, %d moved, %d removed; %d nets routed again" \
  $added $resized $moved $removed $rerouted]
lappend lines "6_eco routes: no router violation, no antenna violation"
lappend lines {*}[figure_lines after [eco_figures]]
lassign [hold_buffer_share] cells hold count
lappend lines [format "6_eco hold buffers %d, %.1f um2 of %.1f um2 standard cells (%.2f%%, budget %s%%)" \
  $count $hold $cells [expr {100.0 * $hold / $cells}] $::env(HOLD_BUFFER_BUDGET)]
lappend lines "6_eco run time [expr {[clock seconds] - $started}] s"
write_eco_report $lines
