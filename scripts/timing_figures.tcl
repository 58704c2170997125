# Timing figures of a routed level, one mode and corner a session

proc figure {key value} {
  puts "FIGURE $key $value"
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "MISSING $path"
    exit 3
  }
}

set top $::env(CHECK_TOP)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set tasks $::env(CHECK_TASKS)
foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  need_file $path
}
if {[info exists ::env(CHECK_PARTITION_SPEF)] && $::env(CHECK_PARTITION_SPEF) ne ""} {
  need_file $::env(CHECK_PARTITION_SPEF)
}

# read the corner's cells and the netlists
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $top
puts "timing: $top linked, mode $mode, corner $corner"

# read parasitics, each partition instance under its own path
read_spef $::env(CHECK_SPEF)
set partitions {}
if {[info exists ::env(CHECK_PARTITION)] && $::env(CHECK_PARTITION) ne ""} {
  foreach instance [get_cells -hierarchical * -filter "ref_name == $::env(CHECK_PARTITION)"] {
    lappend partitions [get_full_name $instance]
  }
  if {[llength $partitions] == 0} {
    puts "MISSING no instance of $::env(CHECK_PARTITION) in $top"
    exit 3
  }
  foreach instance [lsort $partitions] {
    read_spef -path $instance $::env(CHECK_PARTITION_SPEF)
    puts "timing: parasitics of $instance read"
  }
}
figure partitions [llength $partitions]

# record the port delays as the constraints set them
set port_delays {}
proc record_port_delay {command operation} {
  lappend ::port_delays $command
}
set delay_commands [list [namespace origin set_input_delay] [namespace origin set_output_delay]]
foreach command $delay_commands {
  trace add execution $command enter record_port_delay
}

# read the constraints as timed on a built tree, after the parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach command $delay_commands {
  trace remove execution $command enter record_port_delay
}

# The one clock that reaches a partition's cclk pin
proc core_clock {instance} {
  set net [get_nets -of_objects [get_pins $instance/cclk]]
  set text ""
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    with_output_to_variable arrival [list report_arrival $driver]
    append text $arrival
  }
  set names [lsort -unique [lmap {all name} [regexp -all -inline {\(([A-Za-z0-9_]+) [\^v]\)} $text] {set name}]]
  if {[llength $names] != 1} {
    puts "UNPARSED no single clock reaches $instance/cclk: $names"
    exit 4
  }
  return [get_clocks $names]
}

# Core-side ports at each partition's cclk pin
# The core clock reaches no register of the top, so the top's own sign-off
# counts these port budgets from the core clock edge ahead of the partition,
# and the partition covers its own tree. Timed flat, at_mean_arrival finds the
# partition's registers and would count the budgets a whole tree later. Each
# delay on the core clock is set again with the same values, against the
# partition's cclk pin. The timer crashes on a hierarchical reference pin, so
# the cell input that the pin drives inside the partition stands in for it.
foreach instance [lsort $partitions] {
  set clock_name [get_name [core_clock $instance]]
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/cclk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads [get_full_name $pin]
    }
  }
  if {[llength $loads] == 0} {
    puts "UNPARSED no cell input on the cclk net inside $instance"
    exit 4
  }
  set reference [get_pins [lindex [lsort -dictionary $loads] 0]]
  set count 0
  foreach command $port_delays {
    set words [lrange $command 1 end]
    set at [lsearch -exact $words -clock]
    if {$at < 0 || [get_name [get_clocks [lindex $words $at+1]]] ne $clock_name} {
      continue
    }
    set pin_at [lsearch -exact $words -reference_pin]
    if {$pin_at >= 0} {
      set words [lreplace $words $pin_at+1 $pin_at+1 $reference]
    } else {
      set words [linsert $words $at+2 -reference_pin $reference]
    }
    [lindex $command 0] {*}$words
    incr count
  }
  if {$count == 0} {
    puts "UNPARSED no port delay on $clock_name for $instance"
    exit 4
  }
  puts "timing: $count port delays on $clock_name set against [get_full_name $reference]"
}

# Crossings inside each partition
# The top's constraints name no crossing between a core clock and xclk,
# because no register of the top sits on one. Timed flat, the partitions'
# own crossings need the same bounds as the partition's constraints give
# them: one period of the capturing clock without clock latency and no
# hold check, and 420 ps on the Gray pointer bits.
if {$mode eq "func" && [llength $partitions] > 0} {
  set xclk_period [get_property [get_clocks xclk] period]
  foreach instance [lsort $partitions] {
    set core_clock [core_clock $instance]
    set core_period [get_property $core_clock period]
    set_max_delay $xclk_period -ignore_clock_latency -from $core_clock -to [get_clocks xclk]
    set_false_path -hold -from $core_clock -to [get_clocks xclk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks xclk] -to $core_clock
    set_false_path -hold -from [get_clocks xclk] -to $core_clock
    foreach fifo {wr_fifo rq_fifo rd_fifo} {
      foreach side {write read} {
        set_max_delay 420 -ignore_clock_latency -from [get_cells $instance/$fifo.${side}_pointer.gray*] \
          -to [get_cells $instance/$fifo.${side}_pointer_sync.stage1*]
      }
    }
    set_max_delay 420 -ignore_clock_latency -from [get_cells $instance/core_read.delivered_gray*] \
      -to [get_cells $instance/delivered_sync.stage1*]
    puts "timing: crossings of $instance bounded between [get_name $core_clock] and xclk"
  }
}

# Paths between each partition's two trees in shift
# The partition's shift constraints drop the hold check between cclk and
# xclk, because no chain passes from one tree to the other and such a path
# ends at a D pin that shift does not use. Timed flat, each instance needs
# the same.
if {$mode eq "shift" && [llength $partitions] > 0} {
  foreach instance [lsort $partitions] {
    set core_clock [core_clock $instance]
    set_false_path -hold -from $core_clock -to [get_clocks xclk]
    set_false_path -hold -from [get_clocks xclk] -to $core_clock
    puts "timing: shift hold of $instance dropped between [get_name $core_clock] and xclk"
  }
}

# Slack
if {"slack" in $tasks} {
  foreach {kind delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    figure ${kind}_wns_ps [format %.2f $worst]
    figure ${kind}_tns_ps [format %.2f $total]
    set ends [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    figure ${kind}_failing_endpoints $ends
  }
  report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 2 -format full_clock_expanded
}

# Early and late arrival of a pin over both edges, or of the rising clock
# edge alone where a clock is named
proc pin_arrivals {pin {clock ""}} {
  set low ""
  set high ""
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {$clock ne ""} {
    if {[regexp "\\($clock \\^\\) r (-?\\d+\\.?\\d*):(-?\\d+\\.?\\d*)" $text all low high]} {
      return [list $low $high]
    }
    return {"" ""}
  }
  foreach {all early late} [regexp -all -inline {(-?\d+\.?\d*):(-?\d+\.?\d*)} $text] {
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
  }
  return [list $low $high]
}

# Clock arrival at sinks
# Registers and latches are counted by their rising clock pin; clock gates
# are part of the tree. SRAM clock pins are kept apart, as their offset is
# planned.
if {"clocks" in $tasks} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals {}
    set memories {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[regexp {^ICG} $ref]} {
        continue
      }
      lassign [pin_arrivals $pin $clock] early late
      if {$late eq ""} {
        puts "UNPARSED arrival of [get_full_name $pin]"
        exit 4
      }
      if {[regexp {^fakeram} $ref]} {
        lappend memories $late
      } else {
        lappend arrivals $late
      }
    }
    if {[llength $arrivals] == 0} {
      puts "UNPARSED no register of clock $clock"
      exit 4
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    figure clock_${clock}_registers [llength $arrivals]
    figure clock_${clock}_insertion_ps [format %.2f $high]
    figure clock_${clock}_earliest_ps [format %.2f $low]
    figure clock_${clock}_skew_ps [format %.2f [expr {$high - $low}]]
    if {[llength $memories] > 0} {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set memory_mean [expr {[tcl::mathop::+ {*}$memories] / [llength $memories]}]
      figure clock_${clock}_srams [llength $memories]
      figure clock_${clock}_sram_offset_ps [format %.2f [expr {$mean - $memory_mean}]]
      figure clock_${clock}_sram_spread_ps [format %.2f [expr {[tcl::mathfunc::max {*}$memories] - [tcl::mathfunc::min {*}$memories]}]]
    }
  }
}

# Gray pointer buses
# The spread is the latest late arrival less the earliest early arrival
# over the first-stage data pins of one pointer or Gray count, launch clock
# included.
if {"gray" in $tasks} {
  set buses 0
  foreach stage [get_cells -hierarchical {*_pointer_sync.stage1* *delivered_sync.stage1*}] {
    set name [get_full_name $stage]
    if {![regexp {^(.*(_pointer|delivered)_sync)\.stage1\[\d+\]} $name all bus]} {
      puts "UNPARSED synchronizer stage $name"
      exit 4
    }
    dict lappend members $bus $stage
  }
  if {![info exists members]} {
    puts "UNPARSED no Gray pointer synchronizer found"
    exit 4
  }
  foreach bus [lsort [dict keys $members]] {
    set early_list {}
    set late_list {}
    foreach stage [dict get $members $bus] {
      lassign [pin_arrivals [get_pins [get_full_name $stage]/D]] early late
      if {$late eq ""} {
        puts "UNPARSED arrival at [get_full_name $stage]/D"
        exit 4
      }
      lappend early_list $early
      lappend late_list $late
    }
    set bits [llength $late_list]
    set spread [expr {[tcl::mathfunc::max {*}$late_list] - [tcl::mathfunc::min {*}$early_list]}]
    set late_spread [expr {[tcl::mathfunc::max {*}$late_list] - [tcl::mathfunc::min {*}$late_list]}]
    puts [format "GRAY %s bits %d spread_ps %.2f late_spread_ps %.2f latest_ps %.2f" $bus $bits $spread $late_spread \
      [tcl::mathfunc::max {*}$late_list]]
    incr buses
  }
  figure gray_buses $buses
}

puts "timing: done"
