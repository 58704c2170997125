# Port partition floorplan

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
load_design

# solve the column's height from its cell area and the top's 3:1 outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_lef $::env(SRAM_LEF)
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] != "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set cell_area [scan_cell_area]
set free_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(OUTLINE_ASPECT)
set count $::env(PARTITION_COUNT)
set margin $::env(CORE_MARGIN)
set gap [gap_width $sram_width]
set fixed [expr {$::env(WEST_CHANNEL) + ($count - 1) * $gap + $::env(EAST_STRIP) \
  + 2 * $count * $margin - 2 * $aspect * ($margin + $::env(EDGE_STRIP))}]
set core_height [expr {($fixed + sqrt($fixed * $fixed + 4 * $aspect * $count * $free_area)) / (2 * $aspect)}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_width [expr {ceil($free_area / $core_height / $site_width - 1e-6) * $site_width}]
puts [format "outline: gap %.3f um, cell area with scan flops %.1f um2, core %.3f x %.3f um" \
  $gap $cell_area $core_width $core_height]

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

save_stage 1_floorplan
