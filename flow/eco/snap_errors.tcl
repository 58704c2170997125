# Metal-only change: SNAP bit [2]

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]

# open the released top, fill included, at every corner and in both modes
load_corners
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_modes
load_wire_model
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Route the change below M6
# With M7 open to the change, the router moved one M7 jog of two untouched
# nets by a track to make room for the fabric register's long output. Held to
# M5 it moves one M4 jog of one untouched neighbour onto M2 to clear two
# violations of its first pass, and every other untouched net keeps its wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M5 \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Nets of the released netlist that the change reads or cuts
# Each is found from a register or port by its cell pins, and the cell kinds
# on the way are checked, so that a different netlist stops the change.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin_name has no net"
  }
  return $net
}

proc driver_of {net pattern} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp $pattern [[[$driver getInst] getMaster] getName]]} {
    error "eco: [$net getName] is not driven by a $pattern cell"
  }
  return [$driver getInst]
}

# Walk back from a net through buffers, hold cells and inverter pairs to the
# first net that another kind of cell drives; return it and the parity
proc through_buffers {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } else {
      break
    }
    set net [[only_input [$driver getInst]] getNet]
  }
  return [list $net $inverted]
}

# fabric side, from the clear bit's register: its mux (an AO33 of
# reset & ~load & value | reset & load & hwdata[1]), the load, its inverse,
# the active-low reset behind the reset buffer, and hwdata[2] behind its
# port buffer
set clear_register [find_inst ahb_regs.snap_clear\$_SDFFE_PP0P_]
set snap_mux [driver_of [pin_net $clear_register D] {^AO33}]
set snap_load [pin_net $snap_mux B2]
set snap_keep [pin_net $snap_mux A2]
if {[pin_net [driver_of $snap_keep {^INV}] A] ne $snap_load} {
  error "eco: [$snap_mux getName] A2 is not the inverse of its B2"
}
lassign [through_buffers [pin_net $snap_mux A1]] fabric_reset inverted
if {!$inverted} {
  error "eco: [$snap_mux getName] A1 is not an inverted reset"
}
set port_buffer [lindex [lmap iterm [[[[ord::get_db_block] findBTerm hwdata\[2\]] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
if {![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
  error "eco: hwdata\[2\] has no port buffer"
}
set hwdata2 [pin_net $port_buffer Y]

# exchange side, from the snapshot clock gate's enable: the AND of the load
# and the clear bit is today's clear
set snap_gate [find_inst exchange_regs.snap_gate.gate]
set exchange_load [pin_net $snap_gate ENA]
set clear_and [lindex [lmap iterm [$exchange_load getITerms] {
  expr {[regexp {^AND2} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}] 0]
if {$clear_and eq "" || [pin_net $clear_and B] ne $exchange_load} {
  error "eco: no AND of the snapshot load"
}
set clear [pin_net $clear_and Y]

# the eleven distance, tag and request error registers take the inverted
# clear on an AO32 behind a hold chain; the chain's head is cut over
set error_registers {}
foreach {name bits} {pair_error {0 1 2} tag_error {0 1 2 3} rect_error {0 1 2 3}} {
  foreach bit $bits {
    lappend error_registers [find_inst "scoreboard.$name\[$bit\]\$_DFF_P_"]
  }
}
set error_keep ""
foreach register $error_registers {
  set gate [driver_of [pin_net $register D] {^AO32}]
  set found 0
  foreach pin {A2 A3} {
    lassign [through_buffers [pin_net $gate $pin]] source inverted
    if {$source eq $clear && $inverted} {
      if {$error_keep eq ""} {
        set error_keep [pin_net $gate $pin]
      } elseif {[pin_net $gate $pin] ne $error_keep} {
        error "eco: [$register getName] takes its clear from another net"
      }
      set found 1
    }
  }
  if {!$found} {
    error "eco: [$register getName] takes no inverted clear"
  }
}
if {[llength [$error_keep getITerms]] != [llength $error_registers] + 1} {
  error "eco: [$error_keep getName] has loads beside the eleven error registers"
}
set chain_head [driver_of $error_keep {^(BUF|HB)}]
while {1} {
  set before [[net_driver [pin_net $chain_head A]] getInst]
  if {![regexp {^(BUF|HB)} [[$before getMaster] getName]]} {
    break
  }
  set chain_head $before
}
set clear_inverter [driver_of [pin_net $chain_head A] {^INV}]
set chain_tap [pin_net [driver_of $error_keep {^(BUF|HB)}] A]

# the four column error registers take ~(clear | reset) on B2 of an AO32
set column_gates {}
set column_keep ""
foreach bit {0 1 2 3} {
  set register [find_inst "scoreboard.column_error\[$bit\]\$_DFF_P_"]
  lassign [through_buffers [pin_net $register D]] gate_net inverted
  set gate [driver_of $gate_net {^AO32}]
  if {$column_keep eq ""} {
    set column_keep [pin_net $gate B2]
  } elseif {[pin_net $gate B2] ne $column_keep} {
    error "eco: [$register getName] takes its clear from another net"
  }
  lappend column_gates $gate
}
lassign [through_buffers $column_keep] stall_net inverted
set stall_or [driver_of $stall_net {^OR2}]
if {!$inverted || [lindex [through_buffers [pin_net $stall_or A]] 0] ne $clear} {
  error "eco: [$column_keep getName] is not ~(clear | reset)"
}
set exchange_reset [pin_net $stall_or B]

puts "eco: fabric mux [$snap_mux getName], load [$snap_load getName], inverse [$snap_keep getName], reset [$fabric_reset getName], hwdata\[2\] [$hwdata2 getName]"
puts "eco: exchange load [$exchange_load getName], clear [$clear getName] from [$clear_and getName], reset [$exchange_reset getName]"
puts "eco: error clear [$error_keep getName], chain head [$chain_head getName] after [$clear_inverter getName], tap [$chain_tap getName]"
puts "eco: column gates [lmap gate $column_gates {$gate getName}] on [$column_keep getName]"

# Spares, each the nearest free one of its kind that scripts/spares.py pick
# gives for the place named in the specification: the fabric register
# group's flop and gates at the flop, and the scoreboard group's gates at
# today's clear, at the hold chain and among the column error gates
set spares {
  flop spare_ahb_regs_flop_fclk
  value spare_ahb_regs_inv_1
  next spare_ahb_regs_aoi22_0
  reset spare_ahb_regs_nor2_0
  clear_n spare_scoreboard_aoi22_1
  clear spare_scoreboard_inv_2
  keep spare_scoreboard_nor2_2
}
dict for {role name} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare $name not found"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      error "eco: spare $name/[[$iterm getMTerm] getName] is not tied low, so it is in use"
    }
  }
}

# Worst setup at SS and hold at FF and SS, in both modes, through each net
set report_lines {}
proc time_probes {label nets} {
  global report_lines
  foreach mode {func shift} {
    set_mode $mode
    set suffix [expr {$mode eq "shift" ? "_shift" : ""}]
    foreach {corner delay} {SS max FF min SS min} {
      foreach net $nets {
        set paths [find_timing_paths -through [get_nets [$net getName]] -scene $corner$suffix -path_delay $delay \
          -group_path_count 1]
        if {[llength $paths] == 0} {
          set line [format "%-8s %-5s %-2s %-3s through %-30s unconstrained" $label $mode $corner $delay [$net getName]]
        } else {
          set path [lindex $paths 0]
          set line [format "%-8s %-5s %-2s %-3s through %-30s slack %8.1f ps from %s to %s" $label $mode $corner $delay \
            [$net getName] [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
        puts "eco: $line"
        lappend report_lines $line
      }
    }
  }
  set_mode func
}

# Time today's clear paths on the released wires
foreach scene $::timing_scenes {
  read_spef -corner $scene $::env(ECO_START_SPEF)
}
read_modes
time_probes released [list $clear $error_keep $column_keep [pin_net $clear_register D]]

# and on placement estimates, which the new paths get before routing
estimate_parasitics -placement
time_probes estimate [list $clear $error_keep $column_keep [pin_net $clear_register D]]

# Connect one pin to a net, keeping the names of every net that changes
set touched [dict create]
proc connect {inst_name pin_name net} {
  global touched
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[string match spare_*_low_* [$old getName]]} {
      $old setDoNotTouch false
    }
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# route the touched nets again on global guides of the untouched ones
global_route -start_incremental

# Fabric side: the register of [2]
# next = reset ? 0 : (load ? hwdata[2] : value), the flop holding the value
# and giving its inverse on QN
set value [new_net eco_snap_clear_errors]
set next_n [new_net eco_snap_clear_errors_next_n]
set next [new_net eco_snap_clear_errors_next]
set flop [dict get $spares flop]
connect [dict get $spares value] A [pin_net [find_inst $flop] QN]
connect [dict get $spares value] Y $value
connect [dict get $spares next] A1 $snap_keep
connect [dict get $spares next] A2 $value
connect [dict get $spares next] B1 $snap_load
connect [dict get $spares next] B2 $hwdata2
connect [dict get $spares next] Y $next_n
connect [dict get $spares reset] A $fabric_reset
connect [dict get $spares reset] B $next_n
connect [dict get $spares reset] Y $next
connect $flop D $next

# Exchange side: the errors' clear
# clear_errors = clear | load & value, built inverted into the head of the
# error registers' hold chain, which keeps its padding
set clear_errors_n [new_net eco_clear_errors_n]
set clear_errors [new_net eco_clear_errors]
set keep_errors [new_net eco_keep_errors]
connect [dict get $spares clear_n] A1 $exchange_load
connect [dict get $spares clear_n] A2 $value
connect [dict get $spares clear_n] B1 $clear
connect [dict get $spares clear_n] B2 $clear
connect [dict get $spares clear_n] Y $clear_errors_n
connect [$chain_head getName] A $clear_errors_n

# Column errors: keep = ~(clear_errors | reset), in place of today's
# ~(clear | reset) on the four registers' gates. The inverter taps the hold
# chain ahead of its last cell, since in scan shift the path from the fabric
# register needs that delay to hold at the exchange registers (14.5 ps short
# at FF when taken ahead of the chain, on placement estimates).
connect [dict get $spares clear] A $chain_tap
connect [dict get $spares clear] Y $clear_errors
connect [dict get $spares keep] A $clear_errors
connect [dict get $spares keep] B $exchange_reset
connect [dict get $spares keep] Y $keep_errors
foreach gate $column_gates {
  connect [$gate getName] B2 $keep_errors
}

set touched_names [lsort -dictionary [dict keys $touched]]
puts "eco: [llength $touched_names] nets touched: $touched_names"

# Time the new paths on placement estimates, before routing
estimate_parasitics -placement
time_probes placed [list $value $next $clear_errors_n $keep_errors]

# Route the touched nets again
# Only their wires are destroyed; every other net keeps its routes.
foreach name $touched_names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc [stage_path eco_route_drc rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
detailed_route {*}$route_args

# cure antennas with jumpers only, which stay in metal, and route again
if {[check_antennas -report_file [stage_path eco_antenna rpt]] > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
}

# check the routes and stop on any violation
detailed_route -check_only -output_drc [stage_path final_drc rpt]
if {![file exists [stage_path final_drc rpt]] || [file size [stage_path final_drc rpt]] > 0} {
  error "eco: the router's checker left violations in [stage_path final_drc rpt]"
}
set antennas [check_antennas -report_file [stage_path final_antenna rpt]]
if {$antennas > 0} {
  error "eco: $antennas antenna violations in [stage_path final_antenna rpt]"
}
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco: the cell count went from $cells_before to $cells_after"
}

# save the changed top, its netlist and its extracted wires
save_stage final
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [stage_path final v]
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef [stage_path final spef]
foreach scene $::timing_scenes {
  read_spef -corner $scene [stage_path final spef]
}
read_modes
report_stage final
time_probes routed [list $value $next $clear_errors_n $keep_errors]
set report [open [stage_path eco rpt] w]
puts $report [join $report_lines "\n"]
close $report
