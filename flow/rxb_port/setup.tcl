# Port partition settings

# design and kit
set ::env(PLATFORM) asap7
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set ::env(TECH_LEF) $platform/lef/asap7_tech_1x_201209.lef
set ::env(SC_LEF) [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set ::env(ADDITIONAL_LEFS) {}
set ::env(ADDITIONAL_LIBS) {}
set ::env(LIB_FILES) {}
foreach vt {LVT RVT} {
  lappend ::env(LIB_FILES) $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set ::env(MODEL_LIB_FILES) [dict create slow $::env(LIB_FILES) \
  fast [string map {_SS_ _FF_} $::env(LIB_FILES)]]

# floorplan
# The column is as high as the top's core less its north and south strips,
# and the top is three times as wide as it is high. With A the cell area
# (every flop counted as SDFHx1, clock gates in) over the 58% utilization,
# n columns, gap width G, west channel Cw, east strip Ce, strips S and margin
# m, the column's core height h solves
#   3 (h + 2m + 2S) = Cw + n (A / h + 2m) + (n - 1) G + Ce
# The floorplan computes A from the netlist, rounds h up to whole rows and
# the width A / h up to whole sites.
source [file join [file dirname [info script]] .. rxb_top outline.tcl]
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(CORE_UTILIZATION) 58
set ::env(CORE_MARGIN) 0.54
set ::env(MAKE_TRACKS) $platform/openRoad/make_tracks.tcl
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(TAP_DISTANCE) 25

# pins, by edge; the bank interfaces face the SRAM row of their gap, which
# stands at the middle of the column's height, and the scoreboard band lies
# just above that row
set ::env(PIN_LAYER_NS) M5
set ::env(PIN_LAYER_EW) M4
set ::env(PIN_SIZE_M4) {0.192 0.024}
set ::env(PIN_SIZE_M5) {0.024 0.192}
set ::env(PIN_EDGE_north) {wr_* cclk crst_n}
set ::env(PIN_EDGE_south) {rq_* rd_* scan_*}
set ::env(PIN_EDGE_west) {wb_* sb_* xclk xrst_n}
set ::env(PIN_EDGE_east) {eb_*}
set ::env(PIN_ROW_INSET) 1

# power grid
set ::env(PDN_RAIL_WIDTH) 0.018
set ::env(PDN_RAIL_PITCH) 0.54
set ::env(PDN_STRAP_LAYER) M5
set ::env(PDN_STRAP_WIDTH) 0.12
set ::env(PDN_STRAP_SPACING) 0.072
set ::env(PDN_STRAP_PITCH) 5.4
set ::env(PDN_STRAP_OFFSET) 1.35

# scan
set ::env(SCAN_FLOP_CELL) SDFHx1_ASAP7_75t_L
set ::env(SCAN_FLOP_PATTERN) {^(DFFHQN|DFFHQ|SDFH)x[0-9]+_ASAP7_75t_[LRS]+$}
set ::env(SCAN_INVERTER_CELL) INVx2_ASAP7_75t_L
set ::env(SCAN_BUFFER_CELL) BUFx4_ASAP7_75t_L
set ::env(SCAN_CLOCK_GATE_PATTERN) {^ICGx}
set ::env(SCAN_ENABLE) scan_en
set ::env(SCAN_ENABLE_FANOUT) 24
set ::env(SCAN_CHAINS) {{0 xclk} {1 xclk} {2 cclk} {3 cclk}}
set ::env(SCAN_IN) scan_in
set ::env(SCAN_OUT) scan_out
set ::env(SCAN_ASYNC_INPUTS) {crst_n}
set ::env(SCAN_STRIP_HEIGHT) 2.16

# placement
set ::env(PLACE_DENSITY) 0.66
set ::env(PLACE_BUFFER_PORTS) 1
# Placement adds about 5 points over the 58%: taps 0.9, port buffers 2.3,
# the scan enable tree 0.6 and repair about 1.
set ::env(UTILIZATION_ALLOWANCE) 5

# routing
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M5
