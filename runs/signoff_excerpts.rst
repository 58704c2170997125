Sign-off excerpts
=================

The verdicts of the release run r24 (``make signoff`` from a clean
checkout of commit 764ae29 beside the working checkout) for the four levels
of release 2.1, and a few items of each report, copied from the sign-off
command's output and its report. The excerpts of earlier releases are kept
at their tags.

Partition, base grade
---------------------

.. code-block:: text

   signoff 1.6d: rxb_port (block, asap7); logs in /var/cache/rxb/release23_build/signoff/rxb_port
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 35 s
           note: the design has 9509 of the 48000 cells planned
   PASS  structure    7 of 7 items passed, 38 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 4
   PASS  design       14 of 14 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 119 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  equiv        5 of 5 items passed, 125 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  electrical   13 of 13 items passed, 125 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 126 s
   PASS  corners      11 of 11 items passed, 126 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  crossings    6 of 6 items passed, 167 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  routing      5 of 5 items passed, 436 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 548 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          5 of 5 items passed, 651 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  drc          3 of 3 items passed, 744 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
           note: 12644 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 759 s
           note: static, with ideal supplies: VDD over its 132 pin shapes on M5; VSS over its 132 pin shapes on M5
   PASS  exceptions   3 of 3 items passed, 763 s
   PASS  clocks       16 of 16 items passed, 764 s
   PASS  constrained  19 of 19 items passed, 764 s
           note: timed by set_max_delay alone, with no port budget: crst_n
   PASS  sdc          21 of 21 items passed, 768 s
   PASS  bench        16 of 16 items passed, 789 s
           note: tested through a level above, as rxb_tb.dut.partition0, rxb_tb.dut.partition1, rxb_tb.dut.partition2, rxb_tb.dut.partition3
   PASS  gatesim      24 of 24 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 895 s
           note: survivor 28 (all): rtl/port/rxb_port_pkg.sv:94: walker.l_rect[3] stuck at 0 in '5'(j % 6) + {1'b0, offset}', in the logic of walker.n_mask (Yosys's $add, pin B, bit 3 of 4)
           note: survivor 90 (control): rtl/port/rxb_write_ctrl.sv:239: the value after 'if (release_position ? !pq_valid[1] : !pq_valid[0]) begin' stuck at 1, in the logic of write_ctrl.pq_stamp
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 78 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_words_per_kcycle=1000 bench_read_words_per_kcycle=1000 bench_cycles=6874 bench_read_latency_core_cycles=12 synth_cells=9516 die_area_um2=4049.2 core_area_um2=3834.6 cell_area_um2=2555.9 wire_length_um=80686 power_mw=5.9013 period_ns=0.84175 setup_slack_ns=0.015478 hold_slack_ns=0.004648 timed_endpoints=20004 exceptions=17 excepted_endpoints=1032 max_delays_ns=2.1708
   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   coverage/lines: 100 % (at least 90), 341 of 341 covered
   coverage/branches: 100 % (at least 90), 138 of 138 covered
   power/total: 5.901 mW on the run test=workload, mode func, corner TT
   ir/drop/VDD: 0.20143 % (at most 0.5), 1.41 mV at core_read.rd_data[25]$_DFF_P_ (5.103, 2.97)
   ir/drop/VSS: 0.20429 % (at most 0.5), 1.43 mV at clkbuf_leaf_5_cclk (14.742, 76.14)
   slack/setup/func/SS: 0.015478 ns (at least 0), wr_tag[9] to wr_fifo.g_entry[0].value[129]$_DFF_P_/D
   slack/output_setup/func/SS: 0.042006 ns (at least 0), core_read.rd_data[2]$_DFF_P_/QN to rd_data[2]
   slack/hold/func/FF: 0.004648 ns (at least 0), walker.wb_rd_row[1]$_DFFE_PP_/QN to walker.wb_rd_row[0]$_DFFE_PP_/SI
   slack/hold/shift/FF: 0.004648 ns (at least 0), walker.wb_rd_row[1]$_DFFE_PP_/QN to walker.wb_rd_row[0]$_DFFE_PP_/SI
   clocks/port_skew/func/SS/xclk: 0.01047 ns (at most 0.042087), walker.eb_rd_valid$_DFF_P_/CLK at 0.1966, mean 0.207; 0 of 595 port registers over
   clocks/port_skew/func/SS/cclk: 0.0074833 ns (at most 0.045455), core_read.delivered[4]$_DFFE_PP_/CLK at 0.1891, mean 0.1966; 0 of 2160 port registers over
   clocks/port_skew/func/FF/xclk: 0.00789 ns (at most 0.042087), walker.eb_rd_valid$_DFF_P_/CLK at 0.1158, mean 0.1237; 0 of 595 port registers over
   clocks/port_skew/func/FF/cclk: 0.0043629 ns (at most 0.045455), core_read.delivered[4]$_DFFE_PP_/CLK at 0.1124, mean 0.1168; 0 of 2160 port registers over
   goals/die_area_um2: 4049.2 (at most 4050)

Top, base grade
---------------

.. code-block:: text

   signoff 1.6d: rxb_top (block, asap7); logs in /var/cache/rxb/release23_build/signoff/rxb_top
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
           note: cells inside rxb_port are not counted
   PASS  structure    7 of 7 items passed, 68 s
           note: constant outputs that are listed: 34
           note: unread inputs that are listed: 51
   PASS  design       14 of 14 items passed, 84 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 178 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  parasitics   3 of 3 items passed, 189 s
   PASS  electrical   13 of 13 items passed, 190 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 191 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 193 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rxb_port
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  crossings    10 of 10 items passed, 317 s
           note: crossings inside rxb_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/crst*_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          6 of 6 items passed, 423 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  grid         7 of 7 items passed, 428 s
   PASS  bench        20 of 20 items passed, 441 s
   PASS  gatesim      24 of 24 items passed, 495 s
   PASS  macros       11 of 11 items passed, 498 s
   PASS  power        8 of 8 items passed, 554 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rxb_port counts with the 5.901 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  clocks       16 of 16 items passed, 594 s
   PASS  exceptions   3 of 3 items passed, 594 s
   PASS  constrained  19 of 19 items passed, 594 s
           note: timed by set_max_delay alone, with no port budget: crst0_n, crst1_n, crst2_n, crst3_n, frst_n and 1 more
   PASS  sdc          25 of 25 items passed, 598 s
   PASS  lvs          7 of 7 items passed, 686 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rxb_port
   PASS  routing      5 of 5 items passed, 860 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1446 s
           note: static, with ideal supplies: VDD at the 354 points of power.sources; VSS at the 348 points of power.sources
   PASS  mutants      2 of 2 items passed, 1647 s
   PASS  drc          3 of 3 items passed, 2337 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 109643 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_words_per_kcycle=1000 bench_read_words_per_kcycle=1000 bench_cycles=6874 bench_read_latency_core_cycles=12 synth_cells=11776 die_area_um2=1.0036e+05 core_area_um2=99507 cell_area_um2=2772.8 wire_length_um=5.3398e+05 power_mw=129.44 period_ns=0.84175 setup_slack_ns=0.032664 hold_slack_ns=0.007233 timed_endpoints=23404 exceptions=13 excepted_endpoints=1100 max_delays_ns=4.2508
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   coverage/lines: 100 % (at least 90), 582 of 582 covered
   coverage/branches: 100 % (at least 90), 233 of 233 covered
   power/total: 129.4 mW on the run test=workload, mode func, corner TT
   ir/drop/VDD: 0.92343 % (at most 2.5), 6.46 mV at _18518_ (273.294, 112.59)
   ir/drop/VSS: 0.96714 % (at most 2.5), 6.77 mV at clkbuf_leaf_9_xclk (399.06, 125.82)
   slack/setup/func/SS: 0.032664 ns (at least 0), wr2_tag[9] to partition2/wr_tag[9]
   slack/output_setup/func/SS: 0.049379 ns (at least 0), partition0/rd_data[71] to rd0_data[71]
   slack/hold/func/FF: 0.007233 ns (at least 0), g_edge[1].side_e.g_bank[2].arbiter.held_row[7]$_DFF_P_/QN to g_edge[1].side_e.g_bank[2].arbiter.held_row[2]$_DFF_P_/SI
   slack/hold/shift/FF: 0.007233 ns (at least 0), g_edge[1].side_e.g_bank[2].arbiter.held_row[7]$_DFF_P_/QN to g_edge[1].side_e.g_bank[2].arbiter.held_row[2]$_DFF_P_/SI
   clocks/port_skew/func/SS/fclk: 0.007704 ns (at most 0.125), ahb_regs.phase_addr[1]$_SDFFE_PP0P_/CLK at 0.1735, mean 0.1812; 0 of 437 port registers over
   clocks/port_skew/func/SS/xclk: 0.0069907 ns (at most 0.042087), g_edge[0].side_e.g_bank[2].arbiter.held_data[3]$_DFF_P_/CLK at 0.3631, mean 0.3562; 0 of 4 port registers over
   clocks/port_skew/func/FF/fclk: 0.0078218 ns (at most 0.125), ahb_regs.phase_addr[1]$_SDFFE_PP0P_/CLK at 0.09992, mean 0.1077; 0 of 437 port registers over
   clocks/port_skew/func/FF/xclk: 0.0086587 ns (at most 0.042087), exchange_regs.snap_marks[118]$_DFF_P_/CLK at 0.217, mean 0.2083; 0 of 4 port registers over
   goals/bench_write_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_latency_core_cycles: 12 (at most 22)
   goals/die_area_um2: 1.0036e+05 (at most 1.0036e+05)

Partition, fast grade
---------------------

.. code-block:: text

   signoff 1.6d: rxb_port_fast (block, asap7); logs in /var/cache/rxb/release23_build/signoff/rxb_port_fast
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 40 s
           note: the design has 9539 of the 48000 cells planned
   PASS  structure    7 of 7 items passed, 44 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 4
   PASS  design       14 of 14 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 102 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 106 s
   PASS  corners      11 of 11 items passed, 108 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 118 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      5 of 5 items passed, 122 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  equiv        5 of 5 items passed, 139 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  rtl          5 of 5 items passed, 143 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  crossings    6 of 6 items passed, 155 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  exceptions   3 of 3 items passed, 553 s
   PASS  clocks       16 of 16 items passed, 553 s
   PASS  constrained  19 of 19 items passed, 553 s
           note: timed by set_max_delay alone, with no port budget: crst_n
   PASS  sdc          21 of 21 items passed, 556 s
   PASS  bench        16 of 16 items passed, 611 s
           note: tested through a level above, as rxb_tb.dut.partition0, rxb_tb.dut.partition1, rxb_tb.dut.partition2, rxb_tb.dut.partition3
   PASS  coverage     3 of 3 items passed, 614 s
   PASS  drc          3 of 3 items passed, 758 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
           note: 12425 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 774 s
   PASS  power        4 of 4 items passed, 777 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 815 s
           note: static, with ideal supplies: VDD over its 132 pin shapes on M5; VSS over its 132 pin shapes on M5
   PASS  mutants      2 of 2 items passed, 856 s
           note: survivor 28 (all): rtl/port/rxb_port_pkg.sv:94: walker.l_rect[3] stuck at 0 in '5'(j % 6) + {1'b0, offset}', in the logic of walker.n_mask (Yosys's $add, pin B, bit 3 of 4)
           note: survivor 90 (control): rtl/port/rxb_write_ctrl.sv:239: the value after 'if (release_position ? !pq_valid[1] : !pq_valid[0]) begin' stuck at 1, in the logic of write_ctrl.pq_stamp
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 80 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_words_per_kcycle=1000 bench_read_words_per_kcycle=1000 bench_cycles=6875 bench_read_latency_core_cycles=12 synth_cells=9546 die_area_um2=4049.2 core_area_um2=3834.6 cell_area_um2=2543.5 wire_length_um=80601 power_mw=6.5433 period_ns=0.76523 setup_slack_ns=0.022297 hold_slack_ns=0.006059 timed_endpoints=20004 exceptions=17 excepted_endpoints=1032 max_delays_ns=1.9737
   SIGNOFF PASS rxb_port_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   coverage/lines: 100 % (at least 90), 341 of 341 covered
   coverage/branches: 100 % (at least 90), 138 of 138 covered
   power/total: 6.543 mW on the run test=workload,cclk_period_ns=0.826446, mode func, corner TT
   ir/drop/VDD: 0.25771 % (at most 0.5), 1.8 mV at clkbuf_leaf_1__04778_ (8.964, 3.51)
   ir/drop/VSS: 0.25014 % (at most 0.5), 1.75 mV at clkbuf_leaf_1__04778_ (8.964, 3.78)
   slack/setup/func/SS: 0.03073 ns (at least 0), wr_data[72] to wr_fifo.g_entry[9].value[72]$_SDFF_PP0_/D
   slack/output_setup/func/SS: 0.022297 ns (at least 0), core_read.rd_data[114]$_DFF_P_/QN to rd_data[114]
   slack/hold/func/FF: 0.006059 ns (at least 0), rq_fifo.write_pointer.select[7]$_DFFE_PP_/QN to rq_fifo.write_pointer.select[4]$_DFFE_PP_/SI
   slack/hold/shift/FF: 0.006059 ns (at least 0), rq_fifo.write_pointer.select[7]$_DFFE_PP_/QN to rq_fifo.write_pointer.select[4]$_DFFE_PP_/SI
   clocks/port_skew/func/SS/xclk: 0.015834 ns (at most 0.038261), sb_status[3]$_DFF_P_/CLK at 0.1652, mean 0.1811; 0 of 596 port registers over
   clocks/port_skew/func/SS/cclk: 0.036679 ns (at most 0.041322), core_read.rd_restart$_DFF_P_/CLK at 0.1406, mean 0.1773; 0 of 2160 port registers over
   clocks/port_skew/func/FF/xclk: 0.014264 ns (at most 0.038261), sb_status[3]$_DFF_P_/CLK at 0.09755, mean 0.1118; 0 of 596 port registers over
   clocks/port_skew/func/FF/cclk: 0.016081 ns (at most 0.041322), core_read.rd_restart$_DFF_P_/CLK at 0.09102, mean 0.1071; 0 of 2160 port registers over
   goals/die_area_um2: 4049.2 (at most 4050)

Top, fast grade
---------------

.. code-block:: text

   signoff 1.6d: rxb_top_fast (block, asap7); logs in /var/cache/rxb/release23_build/signoff/rxb_top_fast
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
           note: cells inside rxb_port are not counted
   PASS  structure    7 of 7 items passed, 68 s
           note: constant outputs that are listed: 34
           note: unread inputs that are listed: 51
   PASS  placement    4 of 4 items passed, 80 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 133 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   13 of 13 items passed, 193 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 194 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rxb_port
   PASS  corners      11 of 11 items passed, 195 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  crossings    10 of 10 items passed, 320 s
           note: crossings inside rxb_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/crst*_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 439 s
   PASS  macros       11 of 11 items passed, 536 s
   PASS  coverage     3 of 3 items passed, 542 s
   PASS  bench        20 of 20 items passed, 546 s
   PASS  power        8 of 8 items passed, 619 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rxb_port counts with the 6.543 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  clocks       16 of 16 items passed, 705 s
   PASS  exceptions   3 of 3 items passed, 705 s
   PASS  constrained  19 of 19 items passed, 705 s
           note: timed by set_max_delay alone, with no port budget: crst0_n, crst1_n, crst2_n, crst3_n, frst_n and 1 more
   PASS  sdc          25 of 25 items passed, 710 s
   PASS  lvs          7 of 7 items passed, 768 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rxb_port
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  rtl          6 of 6 items passed, 900 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  routing      5 of 5 items passed, 1054 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1770 s
           note: static, with ideal supplies: VDD at the 354 points of power.sources; VSS at the 348 points of power.sources
   PASS  mutants      2 of 2 items passed, 1993 s
   PASS  drc          3 of 3 items passed, 2582 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 109254 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_words_per_kcycle=1000 bench_read_words_per_kcycle=1000 bench_cycles=6875 bench_read_latency_core_cycles=12 synth_cells=11775 die_area_um2=1.0036e+05 core_area_um2=99507 cell_area_um2=2747.4 wire_length_um=5.2772e+05 power_mw=142.05 period_ns=0.76523 setup_slack_ns=0.009468 hold_slack_ns=0.007163 timed_endpoints=23404 exceptions=13 excepted_endpoints=1100 max_delays_ns=4.0917
   SIGNOFF PASS rxb_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   coverage/lines: 100 % (at least 90), 582 of 582 covered
   coverage/branches: 100 % (at least 90), 233 of 233 covered
   power/total: 142 mW on the run test=workload,cclk_period_ns=0.826446, mode func, corner TT
   ir/drop/VDD: 0.93829 % (at most 2.5), 6.57 mV at _15612_ (454.572, 51.57)
   ir/drop/VSS: 0.94357 % (at most 2.5), 6.6 mV at _15599_ (454.572, 51.84)
   slack/setup/func/SS: 0.009468 ns (at least 0), xrst_n to resets.xrst_sync.stage1$_DFF_P_/D
   slack/output_setup/func/SS: 0.017416 ns (at least 0), partition0/rd_data[39] to rd0_data[39]
   slack/hold/func/FF: 0.007163 ns (at least 0), g_edge[1].side_e.g_bank[1].arbiter.held_data[48]$_DFF_P_/QN to g_edge[1].side_e.g_bank[1].arbiter.held_data[46]$_DFF_P_/SI
   slack/hold/shift/FF: 0.007163 ns (at least 0), g_edge[1].side_e.g_bank[1].arbiter.held_data[48]$_DFF_P_/QN to g_edge[1].side_e.g_bank[1].arbiter.held_data[46]$_DFF_P_/SI
   clocks/port_skew/func/SS/fclk: 0.0038503 ns (at most 0.125), ahb_regs.xfer_enable[1]$_DFFE_PP_/CLK at 0.1848, mean 0.1886; 0 of 438 port registers over
   clocks/port_skew/func/SS/xclk: 0.0058312 ns (at most 0.038261), g_edge[0].side_e.g_bank[2].arbiter.held_data[5]$_DFF_P_/CLK at 0.333, mean 0.3272; 0 of 4 port registers over
   clocks/port_skew/func/FF/fclk: 0.0034247 ns (at most 0.125), ahb_regs.xfer_enable[1]$_DFFE_PP_/CLK at 0.1015, mean 0.1049; 0 of 438 port registers over
   clocks/port_skew/func/FF/xclk: 0.0093037 ns (at most 0.038261), exchange_regs.snap_marks[115]$_DFF_P_/CLK at 0.2013, mean 0.192; 0 of 4 port registers over
   goals/bench_write_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_latency_core_cycles: 12 (at most 22)
   goals/die_area_um2: 1.0036e+05 (at most 1.0036e+05)
