Sign-off excerpts
=================

The verdicts of the release run r21 (``make signoff`` from a clean
checkout of commit a8ac815 beside the working checkout) for the four levels
of release 2.0, and a few items of each report, copied from the sign-off
command's output and its report. The excerpts of earlier releases are kept
at their tags.

Partition, base grade
---------------------

.. code-block:: text

   signoff 1.6d: rxb_port (block, asap7); logs in /var/cache/rxb/release20_build/signoff/rxb_port
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  size         2 of 2 items passed, 22 s
           note: the design has 9509 of the 48000 cells planned
   PASS  structure    7 of 7 items passed, 23 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 4
   PASS  design       14 of 14 items passed, 45 s
   PASS  lvs          7 of 7 items passed, 71 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        5 of 5 items passed, 74 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  parasitics   3 of 3 items passed, 81 s
   PASS  electrical   13 of 13 items passed, 82 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 83 s
   PASS  corners      11 of 11 items passed, 83 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      5 of 5 items passed, 106 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  crossings    6 of 6 items passed, 164 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          5 of 5 items passed, 250 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  constrained  19 of 19 items passed, 421 s
           note: timed by set_max_delay alone, with no port budget: crst_n
   PASS  clocks       16 of 16 items passed, 421 s
   PASS  exceptions   3 of 3 items passed, 421 s
   PASS  sdc          21 of 21 items passed, 426 s
   PASS  bench        16 of 16 items passed, 430 s
           note: tested through a level above, as rxb_tb.dut.partition0, rxb_tb.dut.partition1, rxb_tb.dut.partition2, rxb_tb.dut.partition3
   PASS  drc          3 of 3 items passed, 542 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
           note: 12644 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 542 s
   PASS  power        4 of 4 items passed, 584 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 615 s
           note: static, with ideal supplies: VDD over its 132 pin shapes on M5; VSS over its 132 pin shapes on M5
   PASS  mutants      2 of 2 items passed, 617 s
           note: survivor 28 (all): rtl/port/rxb_port_pkg.sv:94: walker.l_rect[3] stuck at 0 in '5'(j % 6) + {1'b0, offset}', in the logic of walker.n_mask (Yosys's $add, pin B, bit 3 of 4)
           note: survivor 90 (control): rtl/port/rxb_write_ctrl.sv:239: the value after 'if (release_position ? !pq_valid[1] : !pq_valid[0]) begin' stuck at 1, in the logic of write_ctrl.pq_stamp
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 78 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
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

   signoff 1.6d: rxb_top (block, asap7); logs in /var/cache/rxb/release20_build/signoff/rxb_top
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 33 s
           note: cells inside rxb_port are not counted
   PASS  structure    7 of 7 items passed, 36 s
           note: constant outputs that are listed: 34
           note: unread inputs that are listed: 51
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 76 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  crossings    10 of 10 items passed, 77 s
           note: crossings inside rxb_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/crst*_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    4 of 4 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  electrical   13 of 13 items passed, 326 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 334 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rxb_port
   PASS  corners      11 of 11 items passed, 335 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 357 s
   PASS  rtl          6 of 6 items passed, 370 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  bench        20 of 20 items passed, 456 s
   PASS  power        8 of 8 items passed, 592 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rxb_port counts with the 5.901 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 656 s
   PASS  lvs          7 of 7 items passed, 728 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rxb_port
   PASS  constrained  19 of 19 items passed, 758 s
           note: timed by set_max_delay alone, with no port budget: crst0_n, crst1_n, crst2_n, crst3_n, frst_n and 1 more
   PASS  exceptions   3 of 3 items passed, 758 s
   PASS  clocks       16 of 16 items passed, 758 s
   PASS  sdc          25 of 25 items passed, 760 s
   PASS  routing      5 of 5 items passed, 901 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 1825 s
   PASS  ir           2 of 2 items passed, 1901 s
           note: static, with ideal supplies: VDD at the 354 points of power.sources; VSS at the 348 points of power.sources
   PASS  drc          3 of 3 items passed, 2681 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 109643 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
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

   signoff 1.6d: rxb_port_fast (block, asap7); logs in /var/cache/rxb/release20_build/signoff/rxb_port_fast
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 12 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 42 s
           note: the design has 9539 of the 48000 cells planned
   PASS  structure    7 of 7 items passed, 46 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 4
   PASS  design       14 of 14 items passed, 65 s
   PASS  lvs          7 of 7 items passed, 103 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  electrical   13 of 13 items passed, 110 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 111 s
   PASS  corners      11 of 11 items passed, 111 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      5 of 5 items passed, 154 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  equiv        5 of 5 items passed, 155 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  crossings    6 of 6 items passed, 272 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 400 s
   PASS  rtl          5 of 5 items passed, 435 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  clocks       16 of 16 items passed, 484 s
   PASS  exceptions   3 of 3 items passed, 484 s
   PASS  constrained  19 of 19 items passed, 484 s
           note: timed by set_max_delay alone, with no port budget: crst_n
   PASS  sdc          21 of 21 items passed, 487 s
   PASS  bench        16 of 16 items passed, 555 s
           note: tested through a level above, as rxb_tb.dut.partition0, rxb_tb.dut.partition1, rxb_tb.dut.partition2, rxb_tb.dut.partition3
   PASS  power        4 of 4 items passed, 612 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 755 s
           note: static, with ideal supplies: VDD over its 132 pin shapes on M5; VSS over its 132 pin shapes on M5
   PASS  gatesim      24 of 24 items passed, 770 s
   PASS  drc          3 of 3 items passed, 816 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
           note: 12457 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 864 s
           note: survivor 28 (all): rtl/port/rxb_port_pkg.sv:94: walker.l_rect[3] stuck at 0 in '5'(j % 6) + {1'b0, offset}', in the logic of walker.n_mask (Yosys's $add, pin B, bit 3 of 4)
           note: survivor 90 (control): rtl/port/rxb_write_ctrl.sv:239: the value after 'if (release_position ? !pq_valid[1] : !pq_valid[0]) begin' stuck at 1, in the logic of write_ctrl.pq_stamp
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 68 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_port_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   coverage/lines: 100 % (at least 90), 341 of 341 covered
   coverage/branches: 100 % (at least 90), 138 of 138 covered
   power/total: 6.519 mW on the run test=workload,cclk_period_ns=0.826446, mode func, corner TT
   ir/drop/VDD: 0.25771 % (at most 0.5), 1.8 mV at clkbuf_leaf_1__04778_ (8.964, 3.51)
   ir/drop/VSS: 0.25014 % (at most 0.5), 1.75 mV at clkbuf_leaf_1__04778_ (8.964, 3.78)
   slack/setup/func/SS: 0.014411 ns (at least 0), wr_data[81] to wr_fifo.g_entry[9].value[81]$_SDFF_PP0_/D
   slack/output_setup/func/SS: 0.02222 ns (at least 0), core_read.rd_data[114]$_DFF_P_/QN to rd_data[114]
   slack/hold/func/FF: 0.006021 ns (at least 0), rq_fifo.write_pointer.select[7]$_DFFE_PP_/QN to rq_fifo.write_pointer.select[4]$_DFFE_PP_/SI
   slack/hold/shift/FF: 0.006021 ns (at least 0), rq_fifo.write_pointer.select[7]$_DFFE_PP_/QN to rq_fifo.write_pointer.select[4]$_DFFE_PP_/SI
   clocks/port_skew/func/SS/xclk: 0.015852 ns (at most 0.038261), sb_status[3]$_DFF_P_/CLK at 0.1652, mean 0.1811; 0 of 596 port registers over
   clocks/port_skew/func/SS/cclk: 0.036676 ns (at most 0.041322), core_read.rd_restart$_DFF_P_/CLK at 0.1408, mean 0.1775; 0 of 2160 port registers over
   clocks/port_skew/func/FF/xclk: 0.014271 ns (at most 0.038261), sb_status[3]$_DFF_P_/CLK at 0.09754, mean 0.1118; 0 of 596 port registers over
   clocks/port_skew/func/FF/cclk: 0.016078 ns (at most 0.041322), core_read.rd_restart$_DFF_P_/CLK at 0.09116, mean 0.1072; 0 of 2160 port registers over
   goals/die_area_um2: 4049.2 (at most 4050)

Top, fast grade
---------------

.. code-block:: text

   signoff 1.6d: rxb_top_fast (block, asap7); logs in /var/cache/rxb/release20_build/signoff/rxb_top_fast
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
           note: cells inside rxb_port are not counted
   PASS  structure    7 of 7 items passed, 57 s
           note: constant outputs that are listed: 34
           note: unread inputs that are listed: 51
   PASS  design       14 of 14 items passed, 71 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 162 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 164 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rxb_port
   PASS  corners      11 of 11 items passed, 165 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  equiv        6 of 6 items passed, 192 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  crossings    10 of 10 items passed, 254 s
           note: crossings inside rxb_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/crst*_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    4 of 4 items passed, 256 s
   PASS  grid         7 of 7 items passed, 279 s
   PASS  rtl          6 of 6 items passed, 280 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  coverage     3 of 3 items passed, 349 s
   PASS  bench        20 of 20 items passed, 362 s
   PASS  macros       11 of 11 items passed, 386 s
   PASS  power        8 of 8 items passed, 449 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rxb_port counts with the 6.519 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  clocks       16 of 16 items passed, 498 s
   PASS  exceptions   3 of 3 items passed, 498 s
   PASS  constrained  19 of 19 items passed, 498 s
           note: timed by set_max_delay alone, with no port budget: crst0_n, crst1_n, crst2_n, crst3_n, frst_n and 1 more
   PASS  sdc          25 of 25 items passed, 501 s
   PASS  gatesim      24 of 24 items passed, 507 s
   PASS  lvs          7 of 7 items passed, 580 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rxb_port
   PASS  routing      5 of 5 items passed, 790 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1515 s
           note: static, with ideal supplies: VDD at the 354 points of power.sources; VSS at the 348 points of power.sources
   PASS  mutants      2 of 2 items passed, 1857 s
   PASS  drc          3 of 3 items passed, 2497 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 109997 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   coverage/lines: 100 % (at least 90), 582 of 582 covered
   coverage/branches: 100 % (at least 90), 233 of 233 covered
   power/total: 141.8 mW on the run test=workload,cclk_period_ns=0.826446, mode func, corner TT
   ir/drop/VDD: 1.1136 % (at most 2.5), 7.79 mV at sram_clock_delay6850 (273.429, 133.11)
   ir/drop/VSS: 1.1604 % (at most 2.5), 8.12 mV at clkbuf_leaf_5_xclk (112.05, 121.5)
   slack/setup/func/SS: 0.005782 ns (at least 0), xrst_n to resets.xrst_sync.stage1$_DFF_P_/D
   slack/output_setup/func/SS: 0.016452 ns (at least 0), partition3/rd_data[114] to rd3_data[114]
   slack/hold/func/FF: 0.008032 ns (at least 0), g_edge[2].side_e.pend_filt_row[5]$_DFFE_PP_/QN to g_edge[2].side_e.pend_filt_row[2]$_DFFE_PP_/SI
   slack/hold/shift/FF: 0.008032 ns (at least 0), g_edge[2].side_e.pend_filt_row[5]$_DFFE_PP_/QN to g_edge[2].side_e.pend_filt_row[2]$_DFFE_PP_/SI
   clocks/port_skew/func/SS/fclk: 0.0079198 ns (at most 0.125), ahb_regs.xfer_enable[3]$_DFFE_PP_/CLK at 0.2079, mean 0.2158; 0 of 438 port registers over
   clocks/port_skew/func/SS/xclk: 0.0054146 ns (at most 0.038261), exchange_regs.snap_marks[115]$_DFF_P_/CLK at 0.3351, mean 0.3297; 0 of 4 port registers over
   clocks/port_skew/func/FF/fclk: 0.0059034 ns (at most 0.125), ahb_regs.xfer_enable[3]$_DFFE_PP_/CLK at 0.1219, mean 0.1278; 0 of 438 port registers over
   clocks/port_skew/func/FF/xclk: 0.01011 ns (at most 0.038261), exchange_regs.snap_marks[115]$_DFF_P_/CLK at 0.2025, mean 0.1924; 0 of 4 port registers over
   goals/bench_write_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_latency_core_cycles: 12 (at most 22)
   goals/die_area_um2: 1.0036e+05 (at most 1.0036e+05)
