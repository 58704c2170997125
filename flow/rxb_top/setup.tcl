# Exchange top settings

# design and kit
set ::env(PLATFORM) asap7
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
if {[info exists ::env(PARTITION_DIR)]} {
  set partition_dir $::env(PARTITION_DIR)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set partition_dir [file dirname $::env(RESULTS_DIR)]/rxb_port
} elseif {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "base"} {
  set partition_dir [file normalize [file join [file dirname [info script]] .. .. build $::env(FLOW_GRADE) rxb_port]]
} else {
  set partition_dir [file normalize [file join [file dirname [info script]] .. .. build rxb_port]]
}
source [file join [file dirname [info script]] outline.tcl]
set ::env(TECH_LEF) $platform/lef/asap7_tech_1x_201209.lef
set ::env(SC_LEF) [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set ::env(ADDITIONAL_LEFS) [list $::env(SRAM_LEF) $partition_dir/rxb_port.lef]
set ::env(ADDITIONAL_LIBS) [list $platform/lib/NLDM/fakeram_256x128.lib $partition_dir/rxb_port_SS.lib]
set ::env(LIB_FILES) {}
foreach vt {LVT RVT} {
  lappend ::env(LIB_FILES) $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# corners timed from the clock tree on: setup at SS, hold at both
# The SRAM has one typical view, derated in the SDC; the partition has a
# view for each corner, written from its routed database.
set ::env(TIMING_CORNERS) {SS FF}
set ::env(CORNER_LIB_FILES) [dict create]
foreach corner $::env(TIMING_CORNERS) {
  dict set ::env(CORNER_LIB_FILES) $corner [concat [string map [list _SS_ _${corner}_] $::env(LIB_FILES)] \
    [list $platform/lib/NLDM/fakeram_256x128.lib $partition_dir/rxb_port_${corner}.lib]]
}
set ::env(RC_RULES) $platform/rcx_patterns.rules

# timing views of the routed top, one corner a session
set ::env(MODEL_LIB_FILES) [dict create]
foreach corner {SS TT FF} {
  dict set ::env(MODEL_LIB_FILES) $corner [concat [string map [list _SS_ _${corner}_] $::env(LIB_FILES)] \
    [list $platform/lib/NLDM/fakeram_256x128.lib $partition_dir/rxb_port_${corner}.lib]]
}

# floorplan
# The SRAMs stand upright (16.72 x 84 um, pins on the west edge in R0), as
# no access point was found on the pins of turned ones. A gap holds three
# facing pairs back to back between two 6 um side channels:
#   G = 2 x 6 + 3 x (2 x 16.72 + 12) = 148.32 um
# The partition's floorplan solves its height so that the outline is 3:1.
# With the netlist at FIFO depth 12 (9,290 cells, 4,783 flops, 42 clock
# gates, 2,220.3 um2 with scan flops), 58% needs 3,828.1 um2 of core:
#   partition core 21.816 x 175.77 um (651 rows), die 22.896 x 176.85 um
#   die height 176.85 + 2 x 3.024 = 182.898 um
#   die width 3 x 182.898 = 548.694 um, area 100,356 um2
# Columns west to east: a 10.032 um channel, P0, G0, P1, G1, P2, G2, P3 and
# an east strip of 2.118 um, each start snapped onto the M5 tracks. The
# SRAM row stands at the middle of the height (49.44 to 133.44 um). Each
# SRAM's pins sit on the M4 and M5 tracks, so the pin channels come to
# 11.928 to 11.976 um and back-to-back SRAMs stand 88 nm apart.
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(CORE_MARGIN) 0.54
set ::env(PARTITION_MASTER) rxb_port
set ::env(PARTITION_CLOCK) cclk
set ::env(MAKE_TRACKS) $platform/openRoad/make_tracks.tcl
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(TAP_DISTANCE) 25
set ::env(MACRO_HALO) 0.54
# Back-to-back SRAMs stand at least this far apart, the M4 spacing next to
# wide metal, as their M4 obstructions run the full height.
set ::env(SRAM_ABUT_SPACING) 0.072
set ::env(FABRIC_CLOCK) fclk
set ::env(ROW_FACE_BLOCKAGE) 12
# Cut the rows a row farther from the blocks than the grid's halo, since a
# rail left just under an SRAM finds no room for its via up to M5
set ::env(MACRO_HALO_Y) 1.08

# pins, by edge; ports wired straight to a partition pin line up with it
set ::env(PIN_LAYER_NS) M5
set ::env(PIN_LAYER_EW) M4
set ::env(PIN_SIZE_M4) {0.192 0.024}
set ::env(PIN_SIZE_M5) {0.024 0.192}
set ::env(PIN_EDGE_north) {wr* cclk* crst* xclk xrst_n}
set ::env(PIN_EDGE_south) {rq* rd* scan_*}
set ::env(PIN_EDGE_west) {h* fclk frst_n}
set ::env(PIN_EDGE_east) {}

# power grid
set ::env(PDN_RAIL_WIDTH) 0.018
set ::env(PDN_RAIL_PITCH) 0.54
set ::env(PDN_M5_WIDTH) 0.12
set ::env(PDN_M5_SPACING) 0.072
set ::env(PDN_M5_PITCH) 5.4
set ::env(PDN_M6_WIDTH) 0.544
set ::env(PDN_M6_SPACING) 0.096
set ::env(PDN_M6_PITCH) 5.4
# The offset keeps every M6 pair clear of the partitions' north and south pin
# rows (y 179.68 to 179.87 and 3.02 to 3.22 um), which the router reaches
# only from above; at 1.0 a VSS strap lay over the north row.
set ::env(PDN_M6_OFFSET) 3.5
# M6 and M7 straps take the kit's widest allowed width, and the M7 pairs
# stand every 3.6 um to spread the partitions' current to the bumps. The
# partitions' M5 supply pins come in pieces, one for each M6 pair that
# crosses them, so that their current enters the mesh at every crossing;
# PDN_PIN_OFFSET in the partition's settings follows PDN_M6_OFFSET here.
set ::env(PDN_M7_WIDTH) 0.544
set ::env(PDN_M7_SPACING) 0.128
set ::env(PDN_M7_PITCH) 3.6
set ::env(PDN_SRAM_M5_PITCH) 5.4
set ::env(PDN_SRAM_M5_OFFSET) 2.0

# scan
set ::env(SCAN_FLOP_CELL) SDFHx1_ASAP7_75t_L
set ::env(SCAN_FLOP_PATTERN) {^(DFFHQN|DFFHQ|SDFH)x[0-9]+_ASAP7_75t_[LRS]+$}
set ::env(SCAN_INVERTER_CELL) INVx2_ASAP7_75t_L
set ::env(SCAN_BUFFER_CELL) BUFx4_ASAP7_75t_L
set ::env(SCAN_CLOCK_GATE_PATTERN) {^ICGx}
set ::env(SCAN_ENABLE) scan_en
set ::env(SCAN_ENABLE_FANOUT) 24
set ::env(SCAN_CHAINS) {{16 xclk} {17 xclk} {18 fclk}}
# The stitcher deals a clock's flops to its chains west to east, and each
# chain runs from the west of its share to the east. So chain 16 starts in
# the west channel and 17 ends in the east strip, both meeting at the middle,
# and 18 stays with the fabric logic in the west channel. Each entry gives a
# chain's in and out port as a share of the die width.
set ::env(SCAN_PORT_SPANS) {{16 0 0.5} {17 0.5 1} {18 0 0}}
set ::env(SCAN_IN) scan_in
set ::env(SCAN_OUT) scan_out
set ::env(SCAN_ASYNC_INPUTS) {xrst_n crst0_n crst1_n crst2_n crst3_n frst_n}
set ::env(SCAN_STRIP_HEIGHT) 2.16

# spare cells
# One group beside each side's bank arbiters in every gap, and one at each
# other unit, at the middle of the registers that the pattern names.
set ::env(SPARE_GROUPS) {
  {edge0_w {^g_edge\[0\]\.side_w\.g_bank} {}}
  {edge0_e {^g_edge\[0\]\.side_e\.g_bank} {}}
  {edge1_w {^g_edge\[1\]\.side_w\.g_bank} {}}
  {edge1_e {^g_edge\[1\]\.side_e\.g_bank} {}}
  {edge2_w {^g_edge\[2\]\.side_w\.g_bank} {}}
  {edge2_e {^g_edge\[2\]\.side_e\.g_bank} {}}
  {scoreboard {^scoreboard\.} {}}
  {exchange_regs {^exchange_regs\.} {}}
  {ahb_regs {^ahb_regs\.} {}}
  {resets {^resets\.} {}}
}

# placement
set ::env(PLACE_DENSITY) 0.60
set ::env(PLACE_BUFFER_PORTS) 1
set ::env(CORE_UTILIZATION) 58
set ::env(UTILIZATION_ALLOWANCE) 3
# The exchange reset keeps one xclk period from its pin to its first
# synchronizer stage, less its 365 ps input delay and the register mean of
# the tree, so that stage stands by the pin. At the fast grade, placement
# once put it 98 um east of the pin, and the bound missed by 54 ps at
# global route (run r26).
set ::env(INPUT_REGISTER_PORTS) {xrst_n}
set ::env(INPUT_REGISTER_REACH) 10

# clock tree
# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um. The tree allows for the insertion delay in each partition's
# timing view, so xclk balances the top's registers against the partitions'
# own registers. The SRAM clock pins are taken off the tree while it is built
# and hung back on it early by CTS_SRAM_OFFSET (30 ps at FF, 55 ps at SS), so
# that their inputs meet hold without a buffer chain each.
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::env(CTS_WIRE_LAYER) M5
set ::env(CTS_MAX_SKEW) 60
set ::env(CTS_MAX_SLEW) 50
set ::env(MIN_CLOCK_ROUTING_LAYER) M4
set ::env(GATED_BRANCH_BUFFER) BUFx4_ASAP7_75t_L
set ::env(EXCHANGE_CLOCK) xclk
set ::env(SRAM_CLOCK_PIN) clk
set ::env(CTS_SRAM_OFFSET) {FF 30 SS 55}
set ::env(CTS_SRAM_DELAY_CELL) BUFx2_ASAP7_75t_L
# First guesses, in ps and ps/um, for the buffer at the tap with its wire
# and for one more in the chain; the tree script measures both delays on the
# first SRAM that it hangs.
set ::env(CTS_SRAM_PIN_DELAY) {FF 60 SS 100}
set ::env(CTS_SRAM_CHAIN_DELAY) {FF 7 SS 12}
set ::env(CTS_SRAM_WIRE_DELAY) {FF 0.2 SS 0.35}
set ::env(CTS_SRAM_TAP_REACH) 80
set ::env(CTS_SRAM_CHAIN_LIMIT) 12
# A partition pin early by more than the tolerance, in ps at FF, is hung on
# a buffer west of its pin (in um) from a tree net within reach
set ::env(PARTITION_CLOCK_TOLERANCE) 8
set ::env(PARTITION_CLOCK_BUFFER) BUFx8_ASAP7_75t_L
set ::env(PARTITION_CLOCK_BUFFER_OFFSET) 2
set ::env(PARTITION_TAP_REACH) 250
set ::env(PARTITION_CLOCK_WEIGHTS) {FF 3 SS 1}

# timing repair, in ps
set ::env(SETUP_MARGIN) 15
set ::env(HOLD_MARGIN) 15
set ::env(SCAN_HOLD_MARGIN) 2
set ::env(SCAN_DATA_PIN) SI
set ::env(HOLD_CELLS) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The top's inputs carry no negative minimum delay, so none gets a shared chain.
set ::env(HOLD_PADDED_INPUTS) {}
set ::env(HOLD_CHAIN_CELL) HB4xp67_ASAP7_75t_R
set ::env(HOLD_CHAIN_STEP) {SS 70 FF 36}
set ::env(HOLD_BUFFER_PATTERN) {^hold(_chain)?[0-9]+$}
set ::env(HOLD_BUFFER_BUDGET) 10
set ::env(PORT_BUFFER_CELL) BUFx2_ASAP7_75t_L

# routing
# Signals route up to M7 over the partitions, whose abstracts block M1 to M5.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(ROUTING_ADJUSTMENT) 0.25
set ::env(ROUTE_ITERATIONS) 64
set ::env(ROUTE_TIME_LIMIT) 1800
set ::env(ROUTE_SETUP_LIMIT) 42

# fill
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
