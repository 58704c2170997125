# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster $::env(SCAN_FLOP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]

# Follow a data pin back through buffers and inverters to a flop or a port
proc data_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list flop $inst]
    }
    set iterm [only_input $inst]
    if {$iterm == "NULL"} {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove a cell whose outputs drive nothing, and then its drivers likewise
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [net_driver $net]
      $driver disconnect
      odb::dbNet_destroy $net
      remove_unloaded [$driver getInst]
    }
  }
}

# Order flops up the west half of their region and back down the east half
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [instance_center $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -real -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {up down} {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr {int([lindex $item 2] / $strip)}] $item
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$direction == "down"} {
      set bands [lreverse $bands]
    }
    set eastward 1
    foreach band $bands {
      set row [lsort -real -index 1 [dict get $rows $band]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Keep the flops behind one clock gate together, in their order of first
# appearance. A scan input fed from a flop under another gate sees the skew
# between the two gated trees, and each such hop took hold buffers.
proc group_by_gate {order} {
  set groups [dict create]
  foreach inst $order {
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    set gate [expr {$driver == "NULL" ? "" : [[$driver getInst] getName]}]
    dict lappend groups $gate $inst
  }
  return [concat {*}[dict values $groups]]
}

# Split items into as few groups of at most size as possible, cutting along the longer side
proc bisect {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] [bisect [lrange $sorted $cut end] $size]]
}

# Build a buffer tree by location from a port net to the given input pins
proc buffer_tree {net loads fanout master prefix} {
  set block [ord::get_db_block]
  set items {}
  foreach iterm $loads {
    $iterm disconnect
    lassign [instance_center [$iterm getInst]] x y
    lappend items [list $iterm $x $y]
  }
  set level 0
  set count 0
  while {[llength $items] > $fanout} {
    set next {}
    set index 0
    foreach group [bisect $items $fanout] {
      set name "${prefix}_${level}_${index}"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $branch
      set x 0
      set y 0
      foreach item $group {
        [lindex $item 0] connect $branch
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set count [expr {$count + $index}]
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  return [list $count $level]
}

# sort the scan flops by clock and find the synchronizers' first stages
set domains [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $scan_master} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root == ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
  set source [data_source [$inst findITerm D]]
  if {[lindex $source 0] == "port" && [lindex $source 1] in $::env(SCAN_ASYNC_INPUTS)} {
    dict set first_stages $inst 1
  } elseif {[lindex $source 0] == "flop"} {
    set other [lindex $source 1]
    if {[$other getMaster] == $scan_master && [clock_root [$other findITerm CLK]] != $root} {
      dict set first_stages $inst 1
    }
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages kept off chain ends"

# deal each clock's flops to its chains by position, west to east
set strip [expr {round($::env(SCAN_STRIP_HEIGHT) * $dbu)}]
set chains [dict create]
foreach clock [lsort -unique [lmap chain $::env(SCAN_CHAINS) {lindex $chain 1}]] {
  if {![dict exists $domains $clock]} {
    error "scan: no flops on clock $clock"
  }
  set ids {}
  foreach chain $::env(SCAN_CHAINS) {
    if {[lindex $chain 1] == $clock} {
      lappend ids [lindex $chain 0]
    }
  }
  set flops [lsort -command {apply {{a b} {expr {[lindex [instance_center $a] 0] - [lindex [instance_center $b] 0]}}}} \
    [dict get $domains $clock]]
  set share [expr {([llength $flops] + [llength $ids] - 1) / [llength $ids]}]
  foreach id $ids {
    dict set chains $id [group_by_gate [serpentine [lrange $flops 0 [expr {$share - 1}]] $strip]]
    set flops [lrange $flops $share end]
  }
}
foreach clock [dict keys $domains] {
  if {$clock ni [lmap chain $::env(SCAN_CHAINS) {lindex $chain 1}]} {
    error "scan: flops on clock $clock have no chain"
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain id clock
  set order [dict get $chains $id]

  # move the last flop that is not a first stage to the end
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![dict exists $first_stages [lindex $order $last]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan: chain $id holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # connect scan in, each flop to the next, and the last flop to scan out
  set previous [[$block findBTerm "$::env(SCAN_IN)\[$id\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "$::env(SCAN_OUT)\[$id\]"]
  set out_net [$port getNet]
  set driver [net_driver $out_net]
  if {$driver != "NULL"} {
    $driver disconnect
    remove_unloaded [$driver getInst]
  }
  if {[llength [$out_net getITerms]] > 0} {
    error "scan: $::env(SCAN_OUT)\[$id\] has loads inside the design"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$id"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [instance_center [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan: chain $id on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
  puts $report "$id $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

# drive every scan enable pin through a tree
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set loads [$enable_net getITerms]
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $scan_master} {
    lappend loads [$inst findITerm SE]
  }
}
lassign [buffer_tree $enable_net $loads $::env(SCAN_ENABLE_FANOUT) $buffer_master scan_enable] buffers levels
puts "scan: $::env(SCAN_ENABLE) drives [llength $loads] pins through $buffers buffers in $levels levels"
