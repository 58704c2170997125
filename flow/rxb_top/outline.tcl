# Exchange outline plan

# Both levels read this file: the partition solves its height from it, and
# the top places its columns and gaps by it.

# outline, west to east: channel, P0, G0, P1, G1, P2, G2, P3, east strip
set ::env(OUTLINE_ASPECT) 3
set ::env(PARTITION_COUNT) 4
set ::env(WEST_CHANNEL) 10.032
set ::env(EAST_STRIP) 2
set ::env(EDGE_STRIP) 3.024

# gaps: a side channel, three facing SRAM pairs back to back, a side channel
set ::env(SRAM_MASTER) fakeram_256x128
set ::env(SRAM_LEF) $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
set ::env(SRAM_PAIRS) 3
set ::env(SRAM_PIN_CHANNEL) 12
set ::env(SIDE_CHANNEL) 6

# scoreboard band above the SRAM row, on the partitions' west edges
set ::env(SCOREBOARD_GAP) 2
set ::env(SCOREBOARD_BAND) 10

# Width of one gap from the width of an upright SRAM
proc gap_width {sram_width} {
  return [expr {2 * $::env(SIDE_CHANNEL) + $::env(SRAM_PAIRS) * (2 * $sram_width + $::env(SRAM_PIN_CHANNEL))}]
}
