# Small top floorplan check case settings

set platform $::env(PLATFORM_DIR)
set ::env(TECH_LEF) $platform/lef/asap7_tech_1x_201209.lef
set ::env(SC_LEF) [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set ::env(ADDITIONAL_LEFS) [list $platform/lef/fakeram_256x128.lef \
  [file join [file dirname [info script]] floorplan_column.lef]]
set ::env(CORE_UTILIZATION) 58
set ::env(UTILIZATION_ALLOWANCE) 3
set ::env(OUTLINE_ASPECT) 3
set ::env(PARTITION_COUNT) 2
set ::env(PARTITION_MASTER) column
set ::env(PARTITION_CLOCK) cclk
set ::env(EDGE_STRIP) 3.024
set ::env(SRAM_MASTER) fakeram_256x128
set ::env(SRAM_PIN_CHANNEL) 12
set ::env(MACRO_HALO) 0.54
set ::env(PIN_LAYER_NS) M5
set ::env(PIN_LAYER_EW) M4
set ::env(PIN_EDGE_north) {data_in clk cclk*}
set ::env(PIN_EDGE_south) {scan_*}
set ::env(PIN_EDGE_west) {}
set ::env(PIN_EDGE_east) {data_out}
set ::env(SCAN_FLOP_CELL) SDFHx1_ASAP7_75t_L
set ::env(SCAN_FLOP_PATTERN) {^(DFFHQN|DFFHQ|SDFH)x[0-9]+_ASAP7_75t_[LRS]+$}
set ::env(SCAN_CLOCK_GATE_PATTERN) {^ICGx}
set ::env(SCAN_CHAINS) {{0 clk}}
set ::env(SCAN_IN) scan_in
set ::env(SCAN_OUT) scan_out
set ::env(SCAN_ASYNC_INPUTS) {}
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
