# Exchange top clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]

# Release the fabric fence before the trees and repairs
# Its registers are placed by now. Buffers that repair put into the fence
# stay there even when a later repair gives them loads elsewhere: one such
# buffer in the west channel drove scan enable pins 95 um away, past the
# slew limit, which timing cannot see on a constant net.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Take the SRAM clock pins off the exchange clock while the trees are built.
# The builder would put them on one macro tree with the partitions, balanced
# to neither the top's registers nor the partitions' own.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $sram_master} {
    set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $::env(EXCHANGE_CLOCK)} {
      error "clock: [$inst getName] is not clocked straight from $::env(EXCHANGE_CLOCK)"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "clock: [llength $sram_pins] SRAM clock pins taken off $::env(EXCHANGE_CLOCK) for the tree"

# build every tree with LVT buffers and a bound on skew
# The builder balances each partition's clock pin by the insertion delay in
# its timing view, so the top's registers meet the partitions' own registers.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW)
buffer_gated_branches

# size the root buffer, where the level names a cell for it, and the
# buffers of the trunk's first levels below it
# Every sink of the tree lies behind the root, so a faster root takes the
# same delay off registers, partitions and SRAMs and leaves the skew alone.
proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "clock: [$inst getName] drives nothing"
}

if {[info exists ::env(CTS_ROOT_BUFFER)]} {
  set loads [lmap iterm [[[$block findBTerm $::env(EXCHANGE_CLOCK)] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![get_property [lindex [get_lib_cells */[[$root getMaster] getName]] 0] is_buffer]} {
    error "clock: $::env(EXCHANGE_CLOCK) does not drive one root buffer"
  }
  puts "clock: root [$root getName] [[$root getMaster] getName] to $::env(CTS_ROOT_BUFFER)"
  $root swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]

  # size the trunk's buffers below the root, level by level
  set level [list $root]
  for {set depth 1} {$depth <= $::env(CTS_TRUNK_LEVELS)} {incr depth} {
    set next {}
    foreach inst $level {
      foreach iterm [[[net_driver_of $inst] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
          lappend next $load
        }
      }
    }
    foreach inst $next {
      $inst swapMaster [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
    }
    puts "clock: trunk level $depth, [llength $next] buffers to $::env(CTS_TRUNK_BUFFER)"
    set level $next
  }
}

# report the latency across both levels, with the partitions' own trees
estimate_parasitics -placement
foreach scene $::env(TIMING_CORNERS) {
  report_clock_latency -include_internal_latency -clock $::env(EXCHANGE_CLOCK) -scene $scene -digits 1
}

# Collect the nets of the exchange tree ahead of any clock gate, with the
# place of each driver and its arrival at each scene
proc tree_taps {clock scenes} {
  set block [ord::get_db_block]
  set taps {}
  set todo [list [[$block findBTerm $clock] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
          lassign [$output getAvgXY] found x y
          set arrivals [dict create]
          foreach scene $scenes {
            dict set arrivals $scene [clock_arrival $clock $pin $scene]
          }
          lappend taps [list [$output getNet] $x $y $arrivals]
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $taps
}

# Hang an early partition on the tree net that balances it
# The builder balances the partitions' clock pins only within its skew
# bound. In run r27 it left partition 2 27 ps ahead of the other three at
# both corners, on a short wire from its first-level buffer, and the paths
# from that partition into the top took about 580 more hold buffers. A
# partition whose pin is early at FF by more than PARTITION_CLOCK_TOLERANCE
# gets a buffer of its own beside the pin, fed from the tree net that brings
# the pin closest to the partitions' median arrival at both corners, the
# error at FF, where hold binds, weighed by PARTITION_CLOCK_WEIGHTS. The
# median stands for the arrival that the builder aimed at, and one stray pin
# does not move it. The imbalance is mostly wire, which a chain of buffers
# would match at one corner only, so each candidate net is connected and
# measured.
proc clock_arrivals {pin scenes} {
  set arrivals [dict create]
  foreach scene $scenes {
    dict set arrivals $scene [clock_arrival $::env(EXCHANGE_CLOCK) $pin $scene]
  }
  return $arrivals
}

set partition_master [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set balance_scenes {FF SS}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $partition_master} {
    lappend partition_pins [$inst findITerm $::env(EXCHANGE_CLOCK)]
  }
}
set pin_times [dict create]
foreach iterm $partition_pins {
  set pin [get_pins [[$iterm getInst] getName]/$::env(EXCHANGE_CLOCK)]
  dict for {scene time} [clock_arrivals $pin $balance_scenes] {
    dict lappend pin_times $scene $time
  }
}
set median [dict map {scene times} $pin_times {
  set times [lsort -real $times]
  set middle [expr {[llength $times] / 2}]
  expr {[llength $times] % 2 ? [lindex $times $middle] \
    : ([lindex $times [expr {$middle - 1}]] + [lindex $times $middle]) / 2.0}
}]
set balance_taps [tree_taps $::env(EXCHANGE_CLOCK) $balance_scenes]
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/$::env(EXCHANGE_CLOCK)]
  set arrivals [clock_arrivals $pin $balance_scenes]
  set early [expr {[dict get $median FF] - [dict get $arrivals FF]}]
  if {$early <= $::env(PARTITION_CLOCK_TOLERANCE)} {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  insert_buffer -load_pins [list $pin] -buffer_cell $::env(PARTITION_CLOCK_BUFFER) \
    -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock \
    -location [list [expr {double($pin_x) / $dbu - $::env(PARTITION_CLOCK_BUFFER_OFFSET)}] [expr {double($pin_y) / $dbu}]]
  set input [only_input [[net_driver [$iterm getNet]] getInst]]
  set best ""
  foreach tap [linsert $balance_taps 0 [list [$input getNet] $pin_x $pin_y {}]] {
    lassign $tap net x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $::env(PARTITION_TAP_REACH) * $dbu} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set trial [clock_arrivals $pin $balance_scenes]
    set score 0
    dict for {scene time} $trial {
      set score [expr {$score + [dict get $::env(PARTITION_CLOCK_WEIGHTS) $scene] * abs($time - [dict get $median $scene])}]
    }
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $trial]
    }
  }
  lassign $best score net trial
  $input disconnect
  $input connect $net
  set line [format "clock: %s %.1f ps early at FF, on %s" [$inst getName] $early [$net getName]]
  foreach scene $balance_scenes {
    append line [format ", %s %.1f ps after the median" $scene \
      [expr {[dict get $trial $scene] - [dict get $median $scene]}]]
  }
  puts $line
}
estimate_parasitics -placement

# Hang each SRAM clock pin on the register tree ahead of the registers by
# the planned offset at each corner
# Each SRAM gets delay buffers of its own: the first stands at the tap, so
# that the tree net sees one small load and no long wire, and the others
# beside the SRAM. The tap is the tree net near the SRAM whose arrival, with
# the first buffer and its wire and a chain behind it, comes closest to the
# register mean less the offset at both corners, without passing it at FF,
# where hold binds; short chains are preferred, as a long one strays between
# corners. A pin still early at both corners by over half a chain step gets
# one more buffer. The first buffer drives the long wire and the SRAM's
# clock load and is slower than one in the chain; both delays are measured
# on the first buffers put in.
set offsets $::env(CTS_SRAM_OFFSET)
set scenes [dict keys $offsets]
set targets [dict create]
foreach scene $scenes {
  set arrivals [register_arrivals $::env(EXCHANGE_CLOCK) $scene]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $scene $mean
  dict set targets $scene [expr {$mean - [dict get $offsets $scene]}]
  puts [format "clock: %s register mean %.1f ps at %s, SRAM clock pins aimed at %.1f ps" \
    $::env(EXCHANGE_CLOCK) $mean $scene [dict get $targets $scene]]
}
set taps [lmap tap [tree_taps $::env(EXCHANGE_CLOCK) $scenes] {
  expr {[string match *_clock [[lindex $tap 0] getName]] ? [continue] : $tap}
}]
set pin_delay $::env(CTS_SRAM_PIN_DELAY)
set chain_delay $::env(CTS_SRAM_CHAIN_DELAY)
set wire_delay $::env(CTS_SRAM_WIRE_DELAY)
set measured_pin 0
set measured_chain 0
set inserted 0

proc sram_arrivals {pin} {
  set arrivals [dict create]
  foreach scene $::scenes {
    dict set arrivals $scene [clock_arrival $::env(EXCHANGE_CLOCK) $pin $scene]
  }
  return $arrivals
}

proc delay_sram_clock {pin location} {
  insert_buffer -load_pins [list $pin] -buffer_cell $::env(CTS_SRAM_DELAY_CELL) \
    -buffer_name sram_clock_delay -net_name sram_clock_delay -location $location
  incr ::inserted
  estimate_parasitics -placement
  return [sram_arrivals $pin]
}

# Score a predicted arrival: the error at each corner over its offset, and a
# tenth of that offset for each buffer, with any lateness at FF ruled out
proc sram_score {predicted chain} {
  set score [expr {0.1 * $chain}]
  dict for {scene time} $predicted {
    set target [dict get $::targets $scene]
    set score [expr {$score + abs($time - $target) / [dict get $::offsets $scene]}]
    if {$scene eq "FF" && $time > $target} {
      set score [expr {$score + 1000}]
    }
  }
  return $score
}

foreach iterm $sram_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  set best ""
  foreach tap $taps {
    lassign $tap net x y tap_arrivals
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {"" in [dict values $tap_arrivals] || $distance > $::env(CTS_SRAM_TAP_REACH)} {
      continue
    }
    for {set chain 0} {$chain < $::env(CTS_SRAM_CHAIN_LIMIT)} {incr chain} {
      set predicted [dict map {scene time} $tap_arrivals {
        expr {$time + [dict get $pin_delay $scene] + $distance * [dict get $wire_delay $scene] \
          + $chain * [dict get $chain_delay $scene]}
      }]
      set score [sram_score $predicted $chain]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $tap_arrivals $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "clock: no tree net within $::env(CTS_SRAM_TAP_REACH) um of [$inst getName]"
  }
  lassign $best score net tap_arrivals tap_x tap_y
  $iterm connect $net
  set pin [get_pins [$inst getName]/$::env(SRAM_CLOCK_PIN)]
  set arrivals [delay_sram_clock $pin [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]]
  set count 1
  if {!$measured_pin} {
    set pin_delay [dict map {scene time} $arrivals {expr {$time - [dict get $tap_arrivals $scene]}}]
    set measured_pin 1
  }
  while {$count < $::env(CTS_SRAM_CHAIN_LIMIT)} {
    set early 1
    foreach scene $scenes {
      if {[dict get $targets $scene] - [dict get $arrivals $scene] <= [dict get $chain_delay $scene] / 2} {
        set early 0
      }
    }
    if {!$early} {
      break
    }
    set before $arrivals
    set arrivals [delay_sram_clock $pin $location]
    incr count
    if {!$measured_chain} {
      set chain_delay [dict map {scene time} $arrivals {expr {$time - [dict get $before $scene]}}]
      set measured_chain 1
    }
  }
  set line [format "clock: %s on %s with %d delay buffers" [$inst getName] [$net getName] $count]
  foreach scene $scenes {
    append line [format ", %s %.1f ps before the register mean" $scene \
      [expr {[dict get $means $scene] - [dict get $arrivals $scene]}]]
  }
  puts $line
}
puts "clock: [llength $sram_pins] SRAM clock pins hung on the register tree, $inserted delay buffers"
foreach scene $scenes {
  puts [format "clock: at %s the buffer at the tap takes %.1f ps, one more in the chain %.1f ps" \
    $scene [dict get $pin_delay $scene] [dict get $chain_delay $scene]]
}
