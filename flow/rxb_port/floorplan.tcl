# Port partition floorplan

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
load_design

# take the column's core as frozen, and report what the netlist fills of it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area [scan_cell_area]
set margin $::env(CORE_MARGIN)
set core_width $::env(PARTITION_CORE_WIDTH)
set core_height $::env(PARTITION_CORE_HEIGHT)
puts [format "outline: frozen core %.3f x %.3f um" $core_width $core_height]

# draw the outline around the core
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $margin $margin $core_x1 $core_y1]
source $::env(MAKE_TRACKS)
set utilization [expr {100.0 * $cell_area / [core_area_um2]}]
puts [format "cell area with scan flops %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area [core_area_um2] $utilization]

# place the write port and core clock on the north edge
set die [ord::get_die_area]
set die_width [lindex $die 2]
set die_height [lindex $die 3]
place_port_band [ports_matching $::env(PIN_EDGE_north)] north $::env(PIN_LAYER_NS) 0.5 [expr {$die_width - 0.5}]

# place read requests, read data and scan on the south edge
place_port_band [ports_matching $::env(PIN_EDGE_south)] south $::env(PIN_LAYER_NS) 0.5 [expr {$die_width - 0.5}]

# face each bank interface to the SRAM row of its gap
read_lef $::env(SRAM_LEF)
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set row_low [expr {($die_height - $sram_height) / 2 + $::env(PIN_ROW_INSET)}]
set row_high [expr {($die_height + $sram_height) / 2 - $::env(PIN_ROW_INSET)}]
place_port_band [ports_matching wb_*] west $::env(PIN_LAYER_EW) $row_low $row_high
place_port_band [ports_matching eb_*] east $::env(PIN_LAYER_EW) $row_low $row_high

# place the scoreboard, exchange clock and reset in their band above the row
set band_low [expr {$row_high + $::env(PIN_ROW_INSET) + $::env(SCOREBOARD_GAP)}]
place_port_band [ports_matching {sb_* xclk xrst_n}] west $::env(PIN_LAYER_EW) \
  $band_low [expr {$band_low + $::env(SCOREBOARD_BAND)}]

# swap every flop for its scan twin
source $::env(FLOW_DIR)/scan/swap.tcl


# insert taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# build M1 and M2 rails and M5 straps, with the supply pins on M5
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_STRAP_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER) -width $::env(PDN_STRAP_WIDTH) \
  -spacing $::env(PDN_STRAP_SPACING) -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $::env(PDN_STRAP_LAYER)]
pdngen

# cut each supply pin into pieces between the top's M6 pairs
set pitch [expr {round($::env(PDN_PIN_PITCH) * $dbu)}]
set offset [expr {round($::env(PDN_PIN_OFFSET) * $dbu)}]
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  set pieces 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set pin [odb::dbBPin_create $term]
    set low $y0
    set cut [expr {$offset + (($y0 - $offset) / $pitch + 1) * $pitch}]
    if {$cut - $y0 < $pitch / 2} {
      incr cut $pitch
    }
    while {$low < $y1} {
      set high [expr {$y1 - $cut < $pitch / 2 ? $y1 : min($cut, $y1)}]
      odb::dbBox_create $pin $layer $x0 $low $x1 $high
      incr pieces
      set low $high
      incr cut $pitch
    }
    $pin setPlacementStatus FIRM
  }
  puts "supply pin $name: [llength $shapes] straps in $pieces pieces"
}

save_stage 1_floorplan
