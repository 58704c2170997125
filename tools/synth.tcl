# Synthesis of one level

# Read the words of the command line
array set option {threads 4 vt {LVT RVT} blackbox {} libdir {} defines {}}
set files {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        set option($key) $value
    } else {
        lappend files $word
    }
}
foreach key {top out sdc} {
    if {![info exists option($key)]} { error "synth.tcl: $key=... is missing" }
}
if {![llength $files]} { error "synth.tcl: no source files" }
if {$option(libdir) eq ""} { set option(libdir) $env(FLOW_HOME)/platforms/asap7/lib/NLDM }
set_thread_count $option(threads)
file mkdir $option(out)

# Read the SS libraries
# Only the LVT sequential library is read, so flops and clock gates are LVT.
# The SRAM view comes last because the first library sets the units (ps, fF).
set libdir $option(libdir)
read_liberty $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt $option(vt) {
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $libdir/fakeram_256x128.lib

# Bar cells that the flow cannot use
# The platform bars the fractional drive strengths. Scan flops and clock gates
# come in later steps or from the RTL. Flops without a scan twin
# (DFFHQx4, DFFLQx4, DFFASRHQNx1) and latches are barred so that every flop
# maps to DFFHQN (or DFFLQN), which the scan swap turns into SDFH (SDFL).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}

# Keep registers as written
# Registers that are constant or equal from reset stay, so that the
# register-by-register check against the RTL finds every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with the speed grade's defines
set define_args {}
foreach name $option(defines) {
    lappend define_args -define $name
}
if {$option(blackbox) ne ""} {
    read_rtl -top $option(top) -blackbox $option(blackbox) {*}$define_args {*}$files
} else {
    read_rtl -top $option(top) {*}$define_args {*}$files
}
read_sdc -read_dir /opt/signoff $option(sdc)

# Count port paths from the registers' clock edge
# Port budgets count from the mean clock arrival at the registers, which the
# SDC gives once the tree is built, so the tree's delay cancels at the ports.
set_layout_estimate -figures {latency 0}

# Synthesize
puts "synth: $option(top): synthesizing with [llength $files] files, Vt $option(vt)"
synthesize -stages $option(out)/stages
write_netlist $option(out)/synth.v

# Write reports
file delete $option(out)/synth.timing
report_results > $option(out)/synth.results
report_estimate > $option(out)/synth.estimate
report_cell_usage > $option(out)/synth.cells
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "synth: timing $name"
    report_checks -path_count 5 -group_path_count 5 -to [all_registers -clock $name -data_pins] \
        -fields {fanout slew cap} -digits 1 >> $option(out)/synth.timing
    report_checks -path_count 3 -from [all_registers -clock $name -clock_pins] -to [all_outputs] \
        -digits 1 >> $option(out)/synth.timing
}

# Count cells, flops and area
set cells 0
set flops 0
set gates 0
set macros 0
set boxes 0
set area 0.0
set macro_area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        incr boxes
        continue
    }
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^(DFF|SDF)} $ref]} { incr flops }
    if {[regexp {^ICG} $ref]} { incr gates }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} { incr vt_count($vt) }
}
set stat [open $option(out)/synth.stat w]
puts $stat "level $option(top)"
puts $stat "cells $cells"
puts $stat "flops $flops"
puts $stat "clock_gates $gates"
puts $stat "macros $macros"
puts $stat "black_boxes $boxes"
puts $stat [format "area_um2 %.1f" $area]
puts $stat [format "macro_area_um2 %.1f" $macro_area]
puts $stat "lvt_cells $vt_count(L)"
puts $stat "rvt_cells $vt_count(R)"
puts $stat "slvt_cells $vt_count(SL)"
puts $stat [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
close $stat
puts "synth: $option(top): $cells cells, $flops flops, [format %.1f $area] um2"
