Sign-off excerpts
=================

The verdicts of the release run r27 (``make signoff`` from a clean
checkout of commit 24c507d beside the working checkout) for the four levels
of release 2.4, and a few items of each report, copied from the sign-off
command's output and its report. The excerpts of earlier releases are kept
at their tags.

Partition, base grade
---------------------

.. code-block:: text

   signoff 1.6d: rxb_port (block, asap7); logs in /var/cache/rxb/release27_build/signoff/rxb_port
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 7 s
   PASS  grid         7 of 7 items passed, 14 s
   PASS  size         2 of 2 items passed, 18 s
           note: the design has 9519 of the 48000 cells planned
   PASS  structure    7 of 7 items passed, 19 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 4
   PASS  design       14 of 14 items passed, 37 s
   PASS  equiv        5 of 5 items passed, 56 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  parasitics   3 of 3 items passed, 56 s
   PASS  electrical   13 of 13 items passed, 58 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 58 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        30 of 30 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 64 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    6 of 6 items passed, 65 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          5 of 5 items passed, 66 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  routing      5 of 5 items passed, 117 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  constrained  19 of 19 items passed, 277 s
           note: timed by set_max_delay alone, with no port budget: crst_n
   PASS  clocks       16 of 16 items passed, 277 s
   PASS  exceptions   3 of 3 items passed, 277 s
   PASS  sdc          21 of 21 items passed, 278 s
   PASS  power        4 of 4 items passed, 280 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  bench        16 of 16 items passed, 292 s
           note: tested through a level above, as rxb_tb.dut.partition0, rxb_tb.dut.partition1, rxb_tb.dut.partition2, rxb_tb.dut.partition3
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  ir           2 of 2 items passed, 388 s
           note: static, with ideal supplies: VDD over its 132 pin shapes on M5; VSS over its 132 pin shapes on M5
   PASS  drc          3 of 3 items passed, 426 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
           note: 12504 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 513 s
           note: survivor 28 (all): rtl/port/rxb_port_pkg.sv:94: walker.l_rect[3] stuck at 0 in '5'(j % 6) + {1'b0, offset}', in the logic of walker.n_mask (Yosys's $add, pin B, bit 3 of 4)
           note: survivor 90 (control): rtl/port/rxb_write_ctrl.sv:240: the value after 'if (release_position ? !pq_valid[1] : !pq_valid[0]) begin' stuck at 1, in the logic of write_ctrl.pq_stamp
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 32 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_words_per_kcycle=1000 bench_read_words_per_kcycle=1000 bench_cycles=6874 bench_read_latency_core_cycles=12 synth_cells=9526 die_area_um2=4049.2 core_area_um2=3834.6 cell_area_um2=2535.3 wire_length_um=80251 power_mw=5.8685 period_ns=0.84175 setup_slack_ns=0.015535 hold_slack_ns=0.001862 timed_endpoints=20012 exceptions=17 excepted_endpoints=1035 max_delays_ns=2.1708
   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   coverage/lines: 100 % (at least 90), 341 of 341 covered
   coverage/branches: 100 % (at least 90), 138 of 138 covered
   power/total: 5.868 mW on the run test=workload, mode func, corner TT
   ir/drop/VDD: 0.236 % (at most 0.5), 1.65 mV at clkbuf_leaf_0__04780_ (4.644, 3.51)
   ir/drop/VSS: 0.201 % (at most 0.5), 1.41 mV at clkbuf_leaf_0_cclk (10.746, 143.64)
   slack/setup/func/SS: 0.015535 ns (at least 0), wr_data[102] to wr_fifo.g_entry[1].value[102]$_DFF_P_/D
   slack/output_setup/func/SS: 0.033516 ns (at least 0), core_read.rd_data[11]$_DFF_P_/QN to rd_data[11]
   slack/hold/func/FF: 0.001862 ns (at least 0), wr_data[118] to wr_fifo.g_entry[8].value[118]$_DFF_P_/D
   slack/hold/shift/FF: 0.001862 ns (at least 0), wr_data[118] to wr_fifo.g_entry[8].value[118]$_DFF_P_/D
   clocks/port_skew/func/SS/xclk: 0.015674 ns (at most 0.042087), sb_status[1]$_DFF_P_/CLK at 0.1805, mean 0.1962; 0 of 596 port registers over
   clocks/port_skew/func/SS/cclk: 0.018901 ns (at most 0.045455), rq_fifo.write_pointer.index[2]$_DFFE_PP_/CLK at 0.1715, mean 0.1904; 0 of 2160 port registers over
   clocks/port_skew/func/FF/xclk: 0.014246 ns (at most 0.042087), sb_status[1]$_DFF_P_/CLK at 0.1035, mean 0.1178; 0 of 596 port registers over
   clocks/port_skew/func/FF/cclk: 0.011146 ns (at most 0.045455), core_read.rd_data[104]$_DFF_P_/CLK at 0.1232, mean 0.1121; 0 of 2160 port registers over
   goals/die_area_um2: 4049.2 (at most 4050)

Top, base grade
---------------

.. code-block:: text

   signoff 1.6d: rxb_top (block, asap7); logs in /var/cache/rxb/release27_build/signoff/rxb_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
           note: cells inside rxb_port are not counted
   PASS  structure    7 of 7 items passed, 32 s
           note: constant outputs that are listed: 33
           note: unread inputs that are listed: 51
   PASS  design       14 of 14 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 77 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 82 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 83 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rxb_port
   PASS  corners      11 of 11 items passed, 84 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 129 s
   PASS  crossings    11 of 11 items passed, 134 s
           note: crossings inside rxb_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/crst*_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    4 of 4 items passed, 139 s
   PASS  bench        20 of 20 items passed, 208 s
   PASS  macros       11 of 11 items passed, 215 s
   PASS  rtl          6 of 6 items passed, 217 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  power        8 of 8 items passed, 284 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rxb_port counts with the 5.868 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  clocks       16 of 16 items passed, 330 s
   PASS  constrained  19 of 19 items passed, 331 s
           note: timed by set_max_delay alone, with no port budget: crst0_n, crst1_n, crst2_n, crst3_n, frst_n and 1 more
   PASS  exceptions   3 of 3 items passed, 331 s
   PASS  sdc          25 of 25 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 342 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rxb_port
   PASS  gatesim      24 of 24 items passed, 411 s
   PASS  routing      5 of 5 items passed, 570 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 888 s
           note: static, with ideal supplies: VDD at the 354 points of power.sources; VSS at the 348 points of power.sources
   PASS  mutants      2 of 2 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 1356 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 109135 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_words_per_kcycle=1000 bench_read_words_per_kcycle=1000 bench_cycles=6874 bench_read_latency_core_cycles=12 synth_cells=11863 die_area_um2=1.0036e+05 core_area_um2=99507 cell_area_um2=2738.9 wire_length_um=5.1335e+05 power_mw=129.07 period_ns=0.84175 setup_slack_ns=0.030441 hold_slack_ns=0.007996 timed_endpoints=23410 exceptions=13 excepted_endpoints=1100 max_delays_ns=4.2508
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   coverage/lines: 100 % (at least 90), 580 of 580 covered
   coverage/branches: 100 % (at least 90), 233 of 233 covered
   power/total: 129.1 mW on the run test=workload, mode func, corner TT
   ir/drop/VDD: 0.97629 % (at most 2.5), 6.83 mV at sram_clock_delay7087 (454.761, 133.11)
   ir/drop/VSS: 0.97043 % (at most 2.5), 6.79 mV at _19152_ (237.924, 115.02)
   slack/setup/func/SS: 0.030441 ns (at least 0), wr2_data[102] to partition2/wr_data[102]
   slack/output_setup/func/SS: 0.041094 ns (at least 0), partition0/rd_data[48] to rd0_data[48]
   slack/hold/func/FF: 0.007996 ns (at least 0), g_edge[0].side_e.g_bank[0].arbiter.held_data[95]$_DFF_P_/QN to g_edge[0].side_e.g_bank[0].arbiter.held_data[112]$_DFF_P_/SI
   slack/hold/shift/FF: 0.007996 ns (at least 0), g_edge[0].side_e.g_bank[0].arbiter.held_data[95]$_DFF_P_/QN to g_edge[0].side_e.g_bank[0].arbiter.held_data[112]$_DFF_P_/SI
   clocks/port_skew/func/SS/fclk: 0.0055797 ns (at most 0.125), ahb_regs.read_marks[3][25]$_SDFF_PP0_/CLK at 0.1869, mean 0.1925; 0 of 438 port registers over
   clocks/port_skew/func/SS/xclk: 0.0076548 ns (at most 0.042087), exchange_regs.snap_marks[62]$_DFF_P_/CLK at 0.3453, mean 0.3529; 0 of 4 port registers over
   clocks/port_skew/func/FF/fclk: 0.0033952 ns (at most 0.125), ahb_regs.read_stall[1][0]$_SDFF_PP0_/CLK at 0.1118, mean 0.1084; 0 of 438 port registers over
   clocks/port_skew/func/FF/xclk: 0.0057049 ns (at most 0.042087), g_edge[1].side_w.g_bank[0].arbiter.held_data[3]$_DFF_P_/CLK at 0.2003, mean 0.206; 0 of 4 port registers over
   goals/bench_write_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_latency_core_cycles: 12 (at most 22)
   goals/die_area_um2: 1.0036e+05 (at most 1.0036e+05)

Partition, fast grade
---------------------

.. code-block:: text

   signoff 1.6d: rxb_port_fast (block, asap7); logs in /var/cache/rxb/release27_build/signoff/rxb_port_fast
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 8 s
   PASS  grid         7 of 7 items passed, 14 s
   PASS  size         2 of 2 items passed, 24 s
           note: the design has 9549 of the 48000 cells planned
   PASS  structure    7 of 7 items passed, 26 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 4
   PASS  design       14 of 14 items passed, 40 s
   PASS  equiv        5 of 5 items passed, 46 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  parasitics   3 of 3 items passed, 54 s
   PASS  electrical   13 of 13 items passed, 55 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 57 s
   PASS  corners      11 of 11 items passed, 58 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 64 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      5 of 5 items passed, 66 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          5 of 5 items passed, 66 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  crossings    6 of 6 items passed, 168 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  clocks       16 of 16 items passed, 218 s
   PASS  constrained  19 of 19 items passed, 218 s
           note: timed by set_max_delay alone, with no port budget: crst_n
   PASS  exceptions   3 of 3 items passed, 219 s
   PASS  sdc          21 of 21 items passed, 220 s
   PASS  bench        16 of 16 items passed, 246 s
           note: tested through a level above, as rxb_tb.dut.partition0, rxb_tb.dut.partition1, rxb_tb.dut.partition2, rxb_tb.dut.partition3
   PASS  power        4 of 4 items passed, 251 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 310 s
           note: static, with ideal supplies: VDD over its 132 pin shapes on M5; VSS over its 132 pin shapes on M5
   PASS  coverage     3 of 3 items passed, 341 s
   PASS  drc          3 of 3 items passed, 387 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
           note: 12554 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 460 s
           note: survivor 28 (all): rtl/port/rxb_port_pkg.sv:94: walker.l_rect[3] stuck at 0 in '5'(j % 6) + {1'b0, offset}', in the logic of walker.n_mask (Yosys's $add, pin B, bit 3 of 4)
           note: survivor 90 (control): rtl/port/rxb_write_ctrl.sv:240: the value after 'if (release_position ? !pq_valid[1] : !pq_valid[0]) begin' stuck at 1, in the logic of write_ctrl.pq_stamp
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 36 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_words_per_kcycle=1000 bench_read_words_per_kcycle=1000 bench_cycles=6875 bench_read_latency_core_cycles=12 synth_cells=9556 die_area_um2=4049.2 core_area_um2=3834.6 cell_area_um2=2555.2 wire_length_um=81785 power_mw=6.6347 period_ns=0.76523 setup_slack_ns=0.015909 hold_slack_ns=0.004732 timed_endpoints=20012 exceptions=17 excepted_endpoints=1035 max_delays_ns=1.9737
   SIGNOFF PASS rxb_port_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   coverage/lines: 100 % (at least 90), 341 of 341 covered
   coverage/branches: 100 % (at least 90), 138 of 138 covered
   power/total: 6.635 mW on the run test=workload,cclk_period_ns=0.826446, mode func, corner TT
   ir/drop/VDD: 0.285 % (at most 0.5), 1.99 mV at clkbuf_leaf_1_cclk (10.584, 142.29)
   ir/drop/VSS: 0.27557 % (at most 0.5), 1.93 mV at clkbuf_leaf_11_xclk (9.18, 117.72)
   slack/setup/func/SS: 0.034988 ns (at least 0), wr_data[22] to wr_fifo.g_entry[6].value[22]$_DFF_P_/D
   slack/output_setup/func/SS: 0.015909 ns (at least 0), core_read.rd_data[91]$_DFF_P_/QN to rd_data[91]
   slack/hold/func/FF: 0.004732 ns (at least 0), wr_fifo.g_entry[10].value[33]$_DFF_P_/QN to wr_fifo.g_entry[2].value[23]$_DFF_P_/SI
   slack/hold/shift/FF: 0.004732 ns (at least 0), wr_fifo.g_entry[10].value[33]$_DFF_P_/QN to wr_fifo.g_entry[2].value[23]$_DFF_P_/SI
   clocks/port_skew/func/SS/xclk: 0.0087245 ns (at most 0.038261), walker.eb_rd_row[7]$_DFFE_PP_/CLK at 0.1783, mean 0.187; 0 of 596 port registers over
   clocks/port_skew/func/SS/cclk: 0.018686 ns (at most 0.041322), rd_fifo.read_pointer.select[4]$_DFFE_PP_/CLK at 0.161, mean 0.1797; 0 of 2160 port registers over
   clocks/port_skew/func/FF/xclk: 0.0054961 ns (at most 0.038261), write_ctrl.eb_wr_data[90]$_DFF_P_/CLK at 0.1096, mean 0.1151; 0 of 596 port registers over
   clocks/port_skew/func/FF/cclk: 0.011409 ns (at most 0.041322), core_read.rd_data[118]$_DFF_P_/CLK at 0.1197, mean 0.1083; 0 of 2160 port registers over
   goals/die_area_um2: 4049.2 (at most 4050)

Top, fast grade
---------------

.. code-block:: text

   signoff 1.6d: rxb_top_fast (block, asap7); logs in /var/cache/rxb/release27_build/signoff/rxb_top_fast
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
           note: cells inside rxb_port are not counted
   PASS  structure    7 of 7 items passed, 33 s
           note: constant outputs that are listed: 33
           note: unread inputs that are listed: 51
   PASS  design       14 of 14 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 71 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 75 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 77 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rxb_port
   PASS  corners      11 of 11 items passed, 81 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  placement    4 of 4 items passed, 83 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  crossings    11 of 11 items passed, 183 s
           note: crossings inside rxb_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/crst*_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  rtl          6 of 6 items passed, 201 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  bench        20 of 20 items passed, 217 s
   PASS  power        8 of 8 items passed, 248 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rxb_port counts with the 6.635 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  constrained  19 of 19 items passed, 288 s
           note: timed by set_max_delay alone, with no port budget: crst0_n, crst1_n, crst2_n, crst3_n, frst_n and 1 more
   PASS  exceptions   3 of 3 items passed, 288 s
   PASS  sdc          25 of 25 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 326 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rxb_port
   PASS  macros       11 of 11 items passed, 355 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  routing      5 of 5 items passed, 512 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 885 s
           note: static, with ideal supplies: VDD at the 354 points of power.sources; VSS at the 348 points of power.sources
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1301 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 110154 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_words_per_kcycle=1000 bench_read_words_per_kcycle=1000 bench_cycles=6875 bench_read_latency_core_cycles=12 synth_cells=11879 die_area_um2=1.0036e+05 core_area_um2=99507 cell_area_um2=2813.2 wire_length_um=5.2999e+05 power_mw=142.58 period_ns=0.76523 setup_slack_ns=0.009823 hold_slack_ns=0.008382 timed_endpoints=23410 exceptions=13 excepted_endpoints=1100 max_delays_ns=4.0917
   SIGNOFF PASS rxb_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   coverage/lines: 100 % (at least 90), 580 of 580 covered
   coverage/branches: 100 % (at least 90), 233 of 233 covered
   power/total: 142.6 mW on the run test=workload,cclk_period_ns=0.826446, mode func, corner TT
   ir/drop/VDD: 0.88857 % (at most 2.5), 6.22 mV at rebuffer8273 (454.734, 51.03)
   ir/drop/VSS: 0.941 % (at most 2.5), 6.59 mV at rebuffer8273 (454.734, 50.76)
   slack/setup/func/SS: 0.012237 ns (at least 0), xrst_n to resets.xrst_sync.stage1$_DFF_P_/D
   slack/output_setup/func/SS: 0.009823 ns (at least 0), partition2/rd_data[115] to rd2_data[115]
   slack/hold/func/FF: 0.008382 ns (at least 0), ahb_regs.read_stall[1][22]$_SDFF_PP0_/QN to ahb_regs.read_stall[3][29]$_SDFF_PP0_/SI
   slack/hold/shift/FF: 0.008382 ns (at least 0), ahb_regs.read_stall[1][22]$_SDFF_PP0_/QN to ahb_regs.read_stall[3][29]$_SDFF_PP0_/SI
   clocks/port_skew/func/SS/fclk: 0.0061057 ns (at most 0.125), ahb_regs.phase_lanes[0]$_DFFE_PP_/CLK at 0.2012, mean 0.2073; 0 of 439 port registers over
   clocks/port_skew/func/SS/xclk: 0.010077 ns (at most 0.038261), exchange_regs.snap_marks[31]$_DFF_P_/CLK at 0.3312, mean 0.3211; 0 of 4 port registers over
   clocks/port_skew/func/FF/fclk: 0.007447 ns (at most 0.125), ahb_regs.xfer_width[3]$_DFFE_PP_/CLK at 0.108, mean 0.1154; 0 of 439 port registers over
   clocks/port_skew/func/FF/xclk: 0.0084209 ns (at most 0.038261), exchange_regs.snap_marks[31]$_DFF_P_/CLK at 0.2038, mean 0.1954; 0 of 4 port registers over
   goals/bench_write_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_latency_core_cycles: 12 (at most 22)
   goals/die_area_um2: 1.0036e+05 (at most 1.0036e+05)
