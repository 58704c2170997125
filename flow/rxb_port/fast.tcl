# Port partition settings, fast grade

# cells
# Setup repair may take SLVT cells where a path needs one, such as the
# core-side outputs, whose scan flop, inverter and port buffer take about
# 113 ps at SS, more than the top's budget leaves (run r20).
# Repair changes only cells on failing paths; the share stays under 28% of
# the level's cells, which an own check counts. Hold repair takes none.
lappend ::env(SC_LEF) $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
  lappend ::env(LIB_FILES) [lindex [glob $libs/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*] 0]
}
set ::env(CORNER_LIB_FILES) [dict create SS $::env(LIB_FILES) \
  TT [string map {_SS_ _TT_} $::env(LIB_FILES)] FF [string map {_SS_ _FF_} $::env(LIB_FILES)]]
set ::env(MODEL_LIB_FILES) [dict create slow $::env(LIB_FILES) \
  fast [dict get $::env(CORNER_LIB_FILES) FF] {*}$::env(CORNER_LIB_FILES)]
set ::env(PORT_REGISTER_CELL) SDFHx1_ASAP7_75t_SL

# routing
# Detailed routing starts only within 5% of the fast xclk period at SS.
set ::env(ROUTE_SETUP_LIMIT) 38

# clock tree
# The tree is built from BUFx8 to BUFx24, which took its mean insertion at
# SS from 215 to 194 ps (run r20): the top's read data budget holds the
# partition's clock latency, so every ps of it counts there.
# The core-side output registers move to an earlier net of the tree within
# 120 um, aimed 25 ps ahead of the register mean at SS and at most 10 ps
# past that aim. Their clock must reach them early in absolute terms: flat
# across both levels, the clock-to-output of read data fits 346.6 ps less
# the top's buffers, about 306 ps, and the read data registers sit behind a
# clock gate whose branch took 233 ps of it (run r20). Setup and hold repair
# move them back by about 15 ps, which leaves them inside the 41 ps of port
# skew that sign-off allows at this period, with their outputs' hold at FF
# above its margin. Hung on the root net across the column, with 170 um of
# wire, they slowed the whole tree by 30 ps (run r20). Wire is estimated at
# 0.5 ps/um at SS.
set ::env(CTS_BUFFERS) {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::env(PARTITION_PORT_CLOCK) cclk
set ::env(PORT_CLOCK_ADVANCE) 25
set ::env(PORT_CLOCK_TAP_REACH) 120
set ::env(PORT_CLOCK_OVERSHOOT) 10
set ::env(PORT_CLOCK_WIRE_DELAY) 0.5

# timing repair
# Core-side inputs count from the cclk pin with a minimum delay of 0, so
# each one needs over 100 ps of delay at FF ahead of the write FIFO, whose
# clock arrives that late there. The RVT delay cells give that delay with
# two to three times as much at SS, in steps of 38 ps, which at this grade
# ate the setup room of the write port (run r20). Hold is padded with the
# LVT delay cells instead, whose delay grows about 1.8 times from FF to SS,
# as the clock tree's does, and the RVT buffers, which repair would take for
# their larger delay, are barred from hold repair, as are SLVT cells.
set ::env(HOLD_CELLS) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::env(HOLD_BARRED_CELLS) {BUFx*_ASAP7_75t_R *_ASAP7_75t_SL}
set ::env(HOLD_CHAIN_CELL) HB4xp67_ASAP7_75t_L
set ::env(HOLD_CHAIN_STEP) {SS 56 FF 31}
# The flow pads hold to 10 ps rather than 15, as every ps at FF costs about
# two at SS on these inputs; the post-route ECO stage tops up to 2 ps.
set ::env(HOLD_MARGIN) 10

# floorplan check
# The outline is the base grade's, frozen at 4,050 um2. The fast netlist,
# synthesized for the shorter periods, fills its core with a little more
# than the base grade's 63% after placement (63.04% in run r20), so this
# grade is held to 64%.
set ::env(UTILIZATION_ALLOWANCE) 6

# fill
# The SLVT cells' rows need SLVT fill beside them.
foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend ::env(FILL_CELLS) ${fill}_ASAP7_75t_SL
}

# post-route ECO
# Hold is padded at the tree stage, and setup repair later adds buffers and
# inverters on the same write input paths, so some padding outlives its
# need: in run r21 the write inputs kept 22 to 73 ps of hold at FF through
# their padding while flat setup kept 1.2 ps. Each hold cell on a setup path
# under 40 ps takes the fastest of these cells with which every hold path
# through it keeps 15 ps; only the cell changes, so the routed wires still
# serve (run r22).
set ::env(ECO_HOLD_RECOVERY_SLACK) 40
set ::env(ECO_HOLD_RECOVERY_KEEP) 15
set ::env(ECO_HOLD_RECOVERY_CELLS) {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
