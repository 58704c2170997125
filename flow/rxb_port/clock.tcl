# Port partition clock trees

# build both trees with LVT buffers and a bound on skew
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW)

# give every clock gate's branch a tree
# The builder may leave a gate that drives few registers with none, and a
# register on a bare gate output counts as an ideal clock at sign-off.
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

# Clock the core-side output registers early, where the grade asks for it
# At the fast grade the top's 455 ps output budget leaves the partition
# 76.6 ps from the mean cclk arrival to its output pins, less than a scan
# flop, inverter and port buffer take. The registers that drive wr_ready,
# rq_ready and rd_* are moved, by their clock gate where they have one, to
# the tree net whose arrival brings them PORT_CLOCK_ADVANCE ps ahead of the
# register mean at SS. Sign-off holds port registers within 5% of the period
# of the mean, and their outputs' hold counts from the mean too, so the
# advance stays well below the clock-to-output at FF.
if {[info exists ::env(PORT_CLOCK_ADVANCE)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock $::env(PARTITION_PORT_CLOCK)
  estimate_parasitics -placement
  set arrivals [register_arrivals $clock SS]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $::env(PORT_CLOCK_ADVANCE)}]

  # find the clock pin to move for each output register: the input of its
  # clock gate, or its own clock pin
  set movers [dict create]
  foreach register [port_registers $::env(PORT_REGISTER_PORTS)] {
    set pin [$register findITerm CLK]
    set mover $pin
    set driver [net_driver [$pin getNet]]
    for {set depth 0} {$depth < 8 && $driver != "NULL"} {incr depth} {
      set inst [$driver getInst]
      if {[regexp $::env(SCAN_CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
        set mover [$inst findITerm CLK]
        break
      }
      set input [only_input $inst]
      if {$input == "NULL"} {
        break
      }
      set driver [net_driver [$input getNet]]
    }
    dict lappend movers [$mover getInst] [get_pins [$register getName]/CLK]
  }

  # collect the tree nets ahead of the clock gates with their arrival at SS
  set taps {}
  set todo [list [[$block findBTerm $clock] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [$output getAvgXY] found x y
          set arrival [clock_arrival $clock [get_pins [$inst getName]/[[$output getMTerm] getName]] SS]
          lappend taps [list [$output getNet] $x $y $arrival]
          lappend todo [$output getNet]
        }
      }
    }
  }

  # hang each pin on the tap within reach that lands its registers nearest
  # the target without passing it by more than PORT_CLOCK_OVERSHOOT ps; a
  # long wire from a far tap slows that tap's whole subtree
  dict for {inst registers} $movers {
    set registers [lsort -unique $registers]
    set before [lmap pin $registers {clock_arrival $clock $pin SS}]
    set late [expr {[tcl::mathop::+ {*}$before] / [llength $before]}]
    set iterm [$inst findITerm CLK]
    set pin [get_pins [$inst getName]/CLK]
    set now [clock_arrival $clock $pin SS]
    set wanted [expr {$now - ($late - $target)}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach tap $taps {
      lassign $tap net x y arrival
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$arrival eq "" || $distance > $::env(PORT_CLOCK_TAP_REACH)} {
        continue
      }
      set predicted [expr {$arrival + $distance * $::env(PORT_CLOCK_WIRE_DELAY)}]
      set error [expr {abs($predicted - $wanted)}]
      if {$predicted < $now - 5 && $predicted > $wanted - $::env(PORT_CLOCK_OVERSHOOT)
          && ($best eq "" || $error < [lindex $best 0])} {
        set best [list $error $net]
      }
    }
    set old_net [[$iterm getNet] getName]
    if {$best eq ""} {
      puts [format "clock: %s kept on %s, no fitting tap within reach, its registers at %.1f ps at SS" \
        [$inst getName] $old_net $late]
      continue
    }
    set net [lindex $best 1]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set after [lmap pin $registers {clock_arrival $clock $pin SS}]

    # take a move back that passed the aim by more than allowed
    set early [expr {[tcl::mathop::+ {*}$after] / [llength $after]}]
    if {$early < $target - $::env(PORT_CLOCK_OVERSHOOT)} {
      $iterm disconnect
      $iterm connect [$block findNet $old_net]
      estimate_parasitics -placement
      puts [format "clock: %s kept on %s, as %s took its registers to %.1f ps at SS, past the aim of %.1f" \
        [$inst getName] $old_net [$net getName] $early $target]
      continue
    }
    puts [format "clock: %s moved from %s to %s, its %d registers from %.1f to %.1f ps at SS (mean %.1f, aim %.1f)" \
      [$inst getName] $old_net [$net getName] [llength $after] $late \
      [expr {[tcl::mathop::+ {*}$after] / [llength $after]}] $mean $target]
  }
}
