# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Each group can build a function of up to four inputs and one register:
# a 2:1 mux from an AO22 or two NAND2 and an inverter (the kit has no mux
# cell), a 4-input AND or OR from two gates and an AOI22 or OAI22, a
# comparator bit from the XOR2, and buffers for a longer wire. Drives are x1,
# the weakest that the flow's repair may use, since the platform bars the
# fractional ones, and enough to drive across a unit. Logic is LVT like the
# flops, because a change is most likely on a 1,188 MHz path, and the few
# idle cells leak little.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2 NOR2x1_ASAP7_75t_L 3
  inv INVx2_ASAP7_75t_L 4
  aoi22 AOI22x1_ASAP7_75t_L 2
  oai22 OAI22x1_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 2
  xor2 XOR2x1_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 2
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_tie_loads 12

# Find the registers of one unit by name, on one clock if given
proc unit_registers {pattern clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {![$master isSequential] || [$master isBlock] || ![regexp $pattern $name]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq "" || ($clock ne "" && $root ne $clock)} {
      continue
    }
    lappend found [list $inst $root]
  }
  return $found
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Collect what a spare cell may not overlap: fixed cells and blocks with
# their halos, and hard blockages
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Free stretches of one row, within a window of x and an optional fence
proc row_free {row low high fence} {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set x0 [expr {max([$box xMin], $low)}]
  set x1 [expr {min([$box xMax], $high)}]
  if {$fence ne ""} {
    lassign $fence fx0 fy0 fx1 fy1
    if {$y0 < $fy0 || $y1 > $fy1} {
      return {}
    }
    set x0 [expr {max($x0, $fx0)}]
    set x1 [expr {min($x1, $fx1)}]
  }
  set taken {}
  foreach item $::blocked {
    lassign $item bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
      lappend taken [list $bx0 $bx1]
    }
  }
  set free {}
  set start $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    if {$a > $start} {
      lappend free [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $x1} {
    lappend free [list $start $x1]
  }
  return $free
}

# Put one cell on the free sites nearest to a point
proc place_near {inst x y fence} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set reach [expr {40 * $::dbu}]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach span [row_free $row [expr {$x - $reach}] [expr {$x + $reach}] $fence] {
      lassign $span a b
      set left [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
      set right [expr {$origin + int(floor(double($b - $width - $origin) / $site)) * $site}]
      if {$right < $left} {
        continue
      }
      set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set at [expr {min(max($want, $left), $right)}]
      set cost [expr {abs($at + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $at [$box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site within 40 um for [$inst getName]"
  }
  lassign $best cost at row_y orient
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus FIRM
  lappend ::blocked [list $at $row_y [expr {$at + $width}] [expr {$row_y + [$master getHeight]}]]
}

# Build each group at the middle of its unit's registers
set spare_count 0
foreach group $::env(SPARE_GROUPS) {
  lassign $group name pattern clock
  set registers [unit_registers $pattern $clock]
  if {[llength $registers] == 0} {
    error "spares: no registers match $pattern for group $name"
  }
  set xs {}
  set ys {}
  set clocks {}
  set fences {}
  foreach item $registers {
    lassign $item inst root
    lassign [instance_center $inst] x y
    lappend xs $x
    lappend ys $y
    lappend clocks $root
    lappend fences [$inst getGroup]
  }
  set x [median $xs]
  set y [median $ys]
  set clocks [lsort -unique $clocks]

  # keep a unit's spares inside the fence that holds all of its registers
  set fence ""
  set fence_group [lindex $fences 0]
  if {[llength [lsort -unique $fences]] > 1} {
    set fence_group NULL
  }
  if {$fence_group ne "NULL"} {
    set region_box [lindex [[$fence_group getRegion] getBoundaries] 0]
    set fence [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
  }

  # create a scan flop on each clock of the unit, beside that clock's
  # registers, with a tie cell of its own
  # A unit can span clocks that lie apart, as the top's reset block does,
  # whose fabric synchronizers stand in the fabric fence.
  set ties 0
  set instances {}
  foreach clock_name $clocks {
    set flop_xs {}
    set flop_ys {}
    foreach item $registers {
      lassign $item inst root
      if {$root eq $clock_name} {
        lassign [instance_center $inst] flop_x flop_y
        lappend flop_xs $flop_x
        lappend flop_ys $flop_y
      }
    }
    set flop_x [median $flop_xs]
    set flop_y [median $flop_ys]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_${name}_tie_$ties]
    set tie_net [odb::dbNet_create $block spare_${name}_low_$ties]
    incr ties
    set flop [odb::dbInst_create $block [$db findMaster $::env(SCAN_FLOP_CELL)] spare_${name}_flop_$clock_name]
    [$tie findITerm $spare_tie_pin] connect $tie_net
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect [[$block findBTerm $clock_name] getNet]
    $tie_net setDoNotTouch 1
    place_near $tie $flop_x $flop_y $fence
    place_near $flop $flop_x $flop_y $fence
    lappend instances $tie $flop
  }

  # create the logic and tie its inputs, a tie cell to every 12 pins
  # The repair gives each tied pin a tie cell of its own unless the net is
  # kept whole; the cells themselves stay free to be sized and moved.
  set tie_net NULL
  set pins 0
  set logic {}
  foreach {type master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${type}_$index]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {$tie_net eq "NULL" || $pins + [llength $inputs] > $spare_tie_loads} {
        if {$tie_net ne "NULL"} {
          $tie_net setDoNotTouch 1
        }
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_${name}_tie_$ties]
        set tie_net [odb::dbNet_create $block spare_${name}_low_$ties]
        [$tie findITerm $spare_tie_pin] connect $tie_net
        incr ties
        lappend logic $tie
        set pins 0
      }
      foreach iterm $inputs {
        $iterm connect $tie_net
      }
      incr pins [llength $inputs]
      lappend logic $inst
    }
  }
  $tie_net setDoNotTouch 1

  # place each tie and then its loads on the free sites nearest the middle
  foreach inst $logic {
    place_near $inst $x $y $fence
  }
  lappend instances {*}$logic
  if {$fence_group ne "NULL"} {
    foreach inst $instances {
      $fence_group addInst $inst
    }
  }
  incr spare_count [llength $instances]
  puts [format "spares: group %s at %.2f %.2f um, %d cells, flops on %s" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $instances] [join $clocks ", "]]
}
puts "spares: $spare_count cells in [llength $::env(SPARE_GROUPS)] groups"
