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
set ::env(CORNER_LIB_FILES) [dict create SS $::env(LIB_FILES) \
  TT [string map {_SS_ _TT_} $::env(LIB_FILES)] FF [string map {_SS_ _FF_} $::env(LIB_FILES)]]
set ::env(MODEL_LIB_FILES) [dict create slow $::env(LIB_FILES) \
  fast [dict get $::env(CORNER_LIB_FILES) FF] {*}$::env(CORNER_LIB_FILES)]

# corners timed from the clock tree on: setup at SS, hold at both
set ::env(TIMING_CORNERS) {SS FF}
set ::env(RC_RULES) $platform/rcx_patterns.rules

# floorplan
# The column is as high as the top's core less its north and south strips,
# and the top is three times as wide as it is high. With A the cell area
# (every flop counted as SDFHx1, clock gates in) over the 58% utilization,
# n columns, gap width G, west channel Cw, east strip Ce, strips S and margin
# m, the column's core height h solves
#   3 (h + 2m + 2S) = Cw + n (A / h + 2m) + (n - 1) G + Ce
# At RTL freeze A was 2,223.9 um2, which gave a core of 21.816 x 175.77 um
# (h rounded up to whole rows, A / h up to whole sites). The outline is a
# goal of the sign-off from then on, so the core keeps that size and the
# floorplan reports the utilization that the netlist now gives.
set ::env(PARTITION_CORE_WIDTH) 21.816
set ::env(PARTITION_CORE_HEIGHT) 175.77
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
# The supply pins are cut into pieces one M6 pitch of the top long. The top's
# IR analysis feeds a macro's current in at the middle of each pin shape, so
# one shape per strap sent a quarter of the partition's current through one
# point of each strap. The cuts fall halfway between the top's M6 pairs,
# which cross the column at 0.744 to 1.928 um above its foot, modulo 5.4.
set ::env(PDN_PIN_PITCH) 5.4
set ::env(PDN_PIN_OFFSET) 4.036

# scan
set ::env(SCAN_FLOP_CELL) SDFHx1_ASAP7_75t_L
set ::env(SCAN_FLOP_PATTERN) {^(DFFHQN|DFFHQ|SDFH)x[0-9]+_ASAP7_75t_[LRS]+$}
set ::env(SCAN_INVERTER_CELL) INVx2_ASAP7_75t_L
set ::env(SCAN_BUFFER_CELL) BUFx4_ASAP7_75t_L
set ::env(SCAN_CLOCK_GATE_PATTERN) {^ICGx}
set ::env(SCAN_ENABLE) scan_en
# The enable changes only between shift and capture, and a BUFx4 drives 32
# enable pins well within the slew limit; fewer buffers leave more of the
# frozen core to the function.
set ::env(SCAN_ENABLE_FANOUT) 32
set ::env(SCAN_CHAINS) {{0 xclk} {1 xclk} {2 cclk} {3 cclk}}
set ::env(SCAN_IN) scan_in
set ::env(SCAN_OUT) scan_out
set ::env(SCAN_ASYNC_INPUTS) {crst_n}
set ::env(SCAN_STRIP_HEIGHT) 2.16

# spare cells
# One group for each unit, at the middle of the registers that the pattern
# names, on the given clock only where a FIFO's two sides share the unit's
# name. The core-side ports include their FIFOs' core sides.
set ::env(SPARE_GROUPS) {
  {write_control {^write_ctrl\.} {}}
  {walker {^walker\.} {}}
  {aligner {^aligner\.} {}}
  {core_write {^(core_write|wr_fifo)\.} cclk}
  {core_read {^(core_read|rd_fifo)\.} cclk}
  {reset_control {^reset_ctrl\.} {}}
}

# placement
set ::env(PLACE_DENSITY) 0.66
set ::env(PLACE_BUFFER_PORTS) 1
# Core-side outputs leave about 180 ps for clock-to-output (specification,
# Partition port budgets), so their registers go to their pins.
set ::env(PORT_REGISTER_PORTS) {wr_ready rq_ready rd_*}
set ::env(PORT_REGISTER_REACH) 20
# Placement adds about 5 points over the 58%: taps 0.9, port buffers 2.3,
# the scan enable tree 0.6 and repair about 1.
set ::env(UTILIZATION_ALLOWANCE) 5

# clock tree
# The platform estimates clock wires at 51 ohm/um, but the trunks are routed
# on M4 and M5, and M5 has 19. The skew bound keeps the port registers near
# the mean arrival that the port budgets count from.
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::env(CTS_WIRE_LAYER) M5
set ::env(CTS_MAX_SKEW) 60
set ::env(CTS_MAX_SLEW) 50
set ::env(MIN_CLOCK_ROUTING_LAYER) M4
set ::env(GATED_BRANCH_BUFFER) BUFx4_ASAP7_75t_L

# timing repair, in ps
set ::env(SETUP_MARGIN) 15
set ::env(HOLD_MARGIN) 15
# Scan data pins take 2 ps: 1 ps left a chain link short after extraction,
# and 3 ps took the hold buffers to 7.7% of the cell area.
set ::env(SCAN_HOLD_MARGIN) 2
set ::env(SCAN_DATA_PIN) SI
# Hold repair may use the kit's delay cells, which the platform bars with
# every other fractional drive. Hold repair puts them mostly in front of one
# or a few pins close by, or sizes a port buffer down to one, where their weak
# drive costs only setup slack. Sign-off still judges their slew, load and
# pin access. The RVT ones give the most delay per area.
set ::env(HOLD_CELLS) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Core-side inputs get a shared chain of the largest delay cell. Its step is
# the cell's early delay into a port buffer at each corner, in ps.
set ::env(HOLD_PADDED_INPUTS) {wr_valid wr_data* wr_tag* rq_valid rq_rect* rd_ready crst_n scan_in*}
set ::env(HOLD_CHAIN_CELL) HB4xp67_ASAP7_75t_R
set ::env(HOLD_CHAIN_STEP) {SS 70 FF 36}
set ::env(HOLD_BUFFER_PATTERN) {^hold(_chain)?[0-9]+$}
set ::env(HOLD_BUFFER_BUDGET) 8
set ::env(PORT_BUFFER_CELL) BUFx2_ASAP7_75t_L

# routing
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M5
set ::env(ROUTING_ADJUSTMENT) 0.25
set ::env(ROUTE_ITERATIONS) 64
set ::env(ROUTE_TIME_LIMIT) 1200
# Detailed routing starts only within 5% of the xclk period at SS.
set ::env(ROUTE_SETUP_LIMIT) 42

# fill and final views
# Rows take the implant of their neighbours, so both thresholds' fill is needed.
set ::env(FILL_CELLS) {}
foreach vt {L R} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend ::env(FILL_CELLS) ${fill}_ASAP7_75t_$vt
  }
}

# settings of a speed grade other than the base one, which replace some of
# the above
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "base"} {
  source [file join [file dirname [info script]] $::env(FLOW_GRADE).tcl]
}
