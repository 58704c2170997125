# Exchange top floorplan

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
load_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Round a length in microns up or down onto a grid given in database units
proc snap {value pitch direction} {
  set units [expr {$value * $::dbu / $pitch}]
  set steps [expr {$direction == "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
  return [expr {wide($steps) * $pitch}]
}

# find partition k as the one clocked by cclk k
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(PARTITION_MASTER)} {
    set clock [[[$inst findITerm $::env(PARTITION_CLOCK)] getNet] getName]
    lappend partitions [list [string range $clock [string length $::env(PARTITION_CLOCK)] end] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  error "found [llength $partitions] partitions, the outline holds $::env(PARTITION_COUNT)"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]

# size the outline from the partition's height, three times as wide as high
set strip [expr {round($::env(EDGE_STRIP) * $dbu)}]
set die_height [expr {$partition_height + 2 * $strip}]
set die_width [expr {$::env(OUTLINE_ASPECT) * $die_height}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list $margin $margin [expr {[microns $die_width] - $margin}] [expr {[microns $die_height] - $margin}]]
source $::env(MAKE_TRACKS)
lassign [track_grid M5 x] m5_origin m5_pitch
lassign [track_grid M4 y] m4_origin m4_pitch

# Sort the SRAMs by the partition that writes them: side w of edge k is
# written by partition k through eb_, side e by partition k+1 through wb_
proc writer_pin {iterm} {
  set todo [list [$iterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $todo]} {incr depth} {
    set next {}
    foreach net $todo {
      if {$net == "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[$inst getMaster] == $::partition_master} {
          if {[string match *_wr_data* [[$driver getMTerm] getName]]} {
            return $driver
          }
        } elseif {![[$inst getMaster] isSequential]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set todo $next
  }
  return NULL
}

set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set sides [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $sram_master} {
    continue
  }
  set driver [writer_pin [$inst findITerm "wd_in\[0\]"]]
  if {$driver == "NULL"} {
    error "no partition writes SRAM [$inst getName]"
  }
  set writer [lsearch $partitions [$driver getInst]]
  if {[string match eb_* [[$driver getMTerm] getName]]} {
    dict lappend sides [list $writer w] $inst
  } else {
    dict lappend sides [list [expr {$writer - 1}] e] $inst
  }
}

# place the partitions as full-height columns, west to east in core order,
# on the M4 and M5 tracks so that their pins stay on the top's tracks
set gap [expr {round([gap_width [microns $sram_width]] * $dbu)}]
set side_channel [expr {round($::env(SIDE_CHANNEL) * $dbu)}]
set pin_channel [expr {round($::env(SRAM_PIN_CHANNEL) * $dbu)}]
set row_y [snap [microns [expr {($die_height - $sram_height) / 2}]] $m4_pitch down]
set x [snap $::env(WEST_CHANNEL) $m5_pitch up]
set placed 0
for {set edge 0} {$edge < [llength $partitions]} {incr edge} {
  set inst [lindex $partitions $edge]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $strip]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set gap_x [expr {$x + $partition_width}]
  set x [snap [microns [expr {$gap_x + $gap}]] $m5_pitch up]
  if {$edge == [llength $partitions] - 1} {
    break
  }

  # stand each gap's pairs in one row, bank i of side e mirrored (MY) facing
  # bank i of side w (R0) across the pin channel; side e is read by the
  # west partition, so it stands on the west of its pair
  foreach side {e w} {
    if {![dict exists $sides [list $edge $side]] || [llength [dict get $sides [list $edge $side]]] != $::env(SRAM_PAIRS)} {
      error "edge $edge side $side has no $::env(SRAM_PAIRS) SRAMs"
    }
  }
  foreach side {e w} {
    set named [lmap inst [dict get $sides [list $edge $side]] {list [$inst getName] $inst}]
    set banks_$side [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
  }
  set pair_x [expr {$gap_x + $side_channel}]
  set abut_spacing [expr {round($::env(SRAM_ABUT_SPACING) * $dbu)}]
  set previous_east ""
  foreach west $banks_e east $banks_w {
    # move each bank so that its pins' centres lie on the M5 and M4 tracks:
    # the mirrored one east, the upright one west, so the channel never widens
    # Move a whole pair a track further east where its mirrored bank would
    # stand closer to the pair behind it than the M4 spacing next to their
    # wide obstructions, which run the full height.
    foreach inst [list $west $east] orientation {MY R0} {
      set nominal [expr {$orientation == "MY" ? $pair_x : $pair_x + $sram_width + $pin_channel}]
      place_macro -macro_name [$inst getName] -location [list [microns $nominal] [microns $row_y]] \
        -orientation $orientation -exact
      set box [[$inst findITerm "wd_in\[0\]"] getBBox]
      set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set shift_x [expr {($m5_origin - $center_x) % $m5_pitch}]
      if {$orientation == "R0" && $shift_x > 0} {
        set shift_x [expr {$shift_x - $m5_pitch}]
      }
      if {$orientation == "MY" && $previous_east ne ""} {
        while {$nominal + $shift_x - $previous_east < $abut_spacing} {
          set pair_x [expr {$pair_x + $m5_pitch}]
          set nominal [expr {$nominal + $m5_pitch}]
        }
      }
      set shift_y [expr {($m4_origin - $center_y) % $m4_pitch}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [microns [expr {$nominal + $shift_x}]] [microns [expr {$row_y + $shift_y}]]]
      $inst setPlacementStatus FIRM
      set previous_east [[$inst getBBox] xMax]
      incr placed
    }
    set pair_x [expr {$pair_x + 2 * $sram_width + $pin_channel}]
  }
}
set east_strip [expr {$die_width - $gap_x}]
puts [format "outline %.3f x %.3f um, gap %.3f um, partitions %.3f x %.3f um, east strip %.3f um" \
  [microns $die_width] [microns $die_height] [microns $gap] [microns $partition_width] \
  [microns $partition_height] [microns $east_strip]]
if {$east_strip < 0 || $east_strip > round($::env(SRAM_PIN_CHANNEL) * $dbu)} {
  error "the columns and gaps leave an east strip of [microns $east_strip] um"
}
puts "placed [llength $partitions] partitions and $placed SRAMs"

# keep cells out of the slivers between back-to-back SRAMs
set located {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $sram_master} {
    lappend located [list [lindex [$inst getLocation] 0] $inst]
  }
}
set srams [lmap item [lsort -integer -index 0 $located] {lindex $item 1}]
set slivers 0
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set space [expr {[$east_box xMin] - [$west_box xMax]}]
  if {$space > 0 && $space < $pin_channel / 2} {
    create_blockage -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
      [microns [$east_box xMin]] [microns [$west_box yMax]]]
    incr slivers
  }
}
puts "blocked $slivers slivers between back-to-back SRAMs"

# Keep global placement out of bands along the north and south faces of
# each SRAM row, so that the arbiters stay in their pin channels instead of
# spreading over the gap and drawing more bank wires over the SRAMs on M6.
# The bands are soft: buffers of the repair and legalization may stand there.
set mouth [expr {round($::env(ROW_FACE_BLOCKAGE) * $dbu)}]
set rows [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  set gap_index [expr {[lsearch -exact -sorted -integer -bisect \
    [lmap inst $partitions {lindex [$inst getLocation] 0}] [$box xMin]]}]
  dict lappend rows $gap_index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {gap_index boxes} $rows {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  create_blockage -soft -region [list [microns $x0] [microns [expr {$y1}]] [microns $x1] [microns [expr {$y1 + $mouth}]]]
  create_blockage -soft -region [list [microns $x0] [microns [expr {$y0 - $mouth}]] [microns $x1] [microns $y0]]
}
puts "blocked [expr {2 * [dict size $rows]}] bands along the SRAM rows for global placement"

# line up ports with the one partition pin that they drive or read
proc partition_pin_x {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set centers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] == $::partition_master} {
      set box [$iterm getBBox]
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [expr {[llength $centers] == 1 ? [lindex $centers 0] : ""}]
}
set loose [dict create north {} south {}]
set bus_x [dict create]
foreach side {north south} {
  set y [expr {$side == "north" ? [microns $die_height] : 0}]
  foreach port [ports_matching $::env(PIN_EDGE_$side)] {
    set x [partition_pin_x $port]
    if {$x == ""} {
      dict lappend loose $side $port
      continue
    }
    place_pin -pin_name $port -layer $::env(PIN_LAYER_NS) -location [list [microns $x] $y] \
      -pin_size $::env(PIN_SIZE_$::env(PIN_LAYER_NS)) -force_to_die_boundary -placed_status
    dict set bus_x [regsub {\[\d+\]$} $port {}] $x
  }
}

# Place the bits of a bus that reach no partition (the unused top byte of
# the write and read data) beside the partition that the rest of the bus
# serves, over the side channel east of it, or west of the last one
foreach side {north south} {
  set beside [dict create]
  set rest {}
  foreach port [dict get $loose $side] {
    set base [regsub {\[\d+\]$} $port {}]
    if {![dict exists $bus_x $base] || $base in [list $::env(SCAN_IN) $::env(SCAN_OUT)]} {
      lappend rest $port
      continue
    }
    foreach inst $partitions {
      set x0 [lindex [$inst getLocation] 0]
      if {[dict get $bus_x $base] >= $x0 && [dict get $bus_x $base] <= $x0 + $partition_width} {
        if {$inst == [lindex $partitions end]} {
          set band [list [expr {$x0 - $side_channel}] [expr {$x0 - $side_channel / 6}]]
        } else {
          set band [list [expr {$x0 + $partition_width + $side_channel / 6}] [expr {$x0 + $partition_width + $side_channel}]]
        }
        dict lappend beside $band $port
      }
    }
  }
  dict for {band ports} $beside {
    place_port_band $ports $side $::env(PIN_LAYER_NS) {*}[lmap x $band {microns $x}]
  }
  dict set loose $side $rest
}

# place the exchange clock and reset above the middle gap
set middle_partition [lindex $partitions [expr {[llength $partitions] / 2 - 1}]]
set middle [microns [expr {[lindex [$middle_partition getLocation] 0] + $partition_width + $gap / 2}]]
place_port_band [dict get $loose north] north $::env(PIN_LAYER_NS) [expr {$middle - 2}] [expr {$middle + 2}]

# place the top's own scan ports where their chains start and end, and the
# scan enable below the west channel
set bands [dict create]
foreach port [dict get $loose south] {
  set fraction 0
  foreach span $::env(SCAN_PORT_SPANS) {
    lassign $span id from to
    if {$port == "$::env(SCAN_IN)\[$id\]"} {
      set fraction $from
    } elseif {$port == "$::env(SCAN_OUT)\[$id\]"} {
      set fraction $to
    }
  }
  dict lappend bands $fraction $port
}
dict for {fraction ports} $bands {
  if {$fraction == 0} {
    set band [list 0.5 [expr {$::env(WEST_CHANNEL) - 0.5}]]
  } elseif {$fraction == 1} {
    set band [list [microns [expr {$die_width - $east_strip + 200}]] [microns [expr {$die_width - 200}]]]
  } else {
    set band [list [expr {$fraction * [microns $die_width] - 2}] [expr {$fraction * [microns $die_width] + 2}]]
  }
  place_port_band $ports south $::env(PIN_LAYER_NS) {*}$band
}

# place AHB-Lite and the fabric clock on the west edge
place_port_band [ports_matching $::env(PIN_EDGE_west)] west $::env(PIN_LAYER_EW) [expr {$::env(EDGE_STRIP) + 1}] \
  [expr {[microns $die_height] - $::env(EDGE_STRIP) - 1}]

# swap every flop for its scan twin
source $::env(FLOW_DIR)/scan/swap.tcl

# Fence the fabric clock's registers into the west channel beside their
# AHB-Lite ports; the placer would otherwise pull them east towards the
# exchange registers that they read across the clock crossing
set fabric [odb::dbRegion_create $block fabric]
odb::dbBox_create $fabric [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {[lindex [[lindex $partitions 0] getLocation] 0] - round($::env(MACRO_HALO) * $dbu)}] \
  [expr {$die_height - round($margin * $dbu)}]
set fabric_group [odb::dbGroup_create $fabric fabric]
set clock_nets [list [[$block findBTerm $::env(FABRIC_CLOCK)] getNet]]
set fenced 0
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
      continue
    }
    $fabric_group addInst $inst
    incr fenced
    if {[regexp $::env(SCAN_CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    }
  }
}
puts "fenced $fenced fabric registers and clock gates into the west channel"

# Fence the logic that feeds only fenced cells or the west edge's ports as
# well. Left free, the placer put some of the register's write logic east of
# partition 0, and its net back over the partition, where no buffer can
# stand, missed the slew limit. The read data mux drives only hrdata, and
# while it was left out of the fence, which no other cell may enter, it stood
# east of partition 0, so that its 376 inputs and 32 outputs crossed the
# partition on M6 and crowded the channel's north end.
set west_ports [ports_matching $::env(PIN_EDGE_west)]
set logic 0
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] != "NULL" || [$master isBlock] || [$master isSequential]} {
      continue
    }
    set loads 0
    set inside 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
        continue
      }
      foreach port [[$output getNet] getBTerms] {
        incr loads
        if {[$port getName] ni $west_ports} {
          set inside 0
        }
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] == $inst} {
          continue
        }
        incr loads
        if {[[$load getInst] getGroup] != $fabric_group} {
          set inside 0
        }
      }
    }
    if {$inside && $loads > 0} {
      $fabric_group addInst $inst
      incr logic
      set added 1
    }
  }
}
puts "fenced $logic cells of logic that feeds only the fabric registers and west ports"

# insert taps and end caps beside the blocks
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO_Y)

# build rails and M5 straps in the channels and M6 and M7 straps over everything
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# join the partitions' M5 pins from M6
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# Cross the upright SRAMs' M4 supply stripes, which run east-west like the
# M6 straps, with M5 straps of their own, and join those to M6
define_pdn_grid -name srams -macro -cells $::env(SRAM_MASTER) -orient {R0 MY} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid srams -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_SRAM_M5_PITCH) -offset $::env(PDN_SRAM_M5_OFFSET)
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# Stop when a piece of a partition's supply pin takes no via from M6. The
# partition cuts its pins halfway between the M6 pairs that this grid draws,
# and the IR analysis feeds its current in at the middle of each piece, so a
# piece without a via means that the M6 pitch or offset has moved.
set crossings [dict create]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via == "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] == "M5"} {
        dict lappend crossings [list $name [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set pieces 0
set bare 0
foreach inst $partitions {
  lassign [$inst getLocation] inst_x inst_y
  foreach name {VDD VSS} {
    foreach mpin [[$partition_master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        incr pieces
        set key [list $name [expr {$inst_x + ([$box xMin] + [$box xMax]) / 2}]]
        set low [expr {$inst_y + [$box yMin]}]
        set high [expr {$inst_y + [$box yMax]}]
        set found 0
        if {[dict exists $crossings $key]} {
          foreach y [dict get $crossings $key] {
            if {$y >= $low && $y <= $high} {
              set found 1
              break
            }
          }
        }
        if {!$found} {
          incr bare
        }
      }
    }
  }
}
puts "partition supply pins: $pieces pieces, $bare without a via from M6"
if {$bare} {
  error "$bare pieces of the partitions' supply pins take no via from M6"
}

# report whether every SRAM and partition supply joins the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "power grid $net: not connected ($message)"
  } else {
    puts "power grid $net: connected"
  }
}

save_stage 1_floorplan
