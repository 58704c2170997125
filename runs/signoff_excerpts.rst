Sign-off excerpts
=================

The verdicts of the release run r18 (``make signoff`` from a clean
checkout of commit 358721b beside the working checkout) for both levels of
release 1.3, and a few items of each report, copied from the sign-off
command's output and its report. The excerpts of earlier releases are kept
at their tags.

Partition
---------

.. code-block:: text

   signoff 1.6d: rxb_port (block, asap7); logs in /var/cache/rxb/release13_build/signoff/rxb_port
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  size         2 of 2 items passed, 22 s
           note: the design has 9509 of the 48000 cells planned
   PASS  structure    7 of 7 items passed, 22 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 4
   PASS  design       14 of 14 items passed, 41 s
   PASS  equiv        5 of 5 items passed, 74 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  parasitics   3 of 3 items passed, 78 s
   PASS  electrical   13 of 13 items passed, 80 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 81 s
   PASS  corners      11 of 11 items passed, 82 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 94 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    6 of 6 items passed, 96 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  routing      5 of 5 items passed, 101 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          5 of 5 items passed, 217 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  constrained  19 of 19 items passed, 445 s
           note: timed by set_max_delay alone, with no port budget: crst_n
   PASS  clocks       16 of 16 items passed, 445 s
   PASS  exceptions   3 of 3 items passed, 445 s
   PASS  sdc          21 of 21 items passed, 447 s
   PASS  power        4 of 4 items passed, 498 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  coverage     3 of 3 items passed, 533 s
   PASS  ir           2 of 2 items passed, 546 s
           note: static, with ideal supplies: VDD over its 132 pin shapes on M5; VSS over its 132 pin shapes on M5
   PASS  bench        16 of 16 items passed, 550 s
           note: tested through a level above, as rxb_tb.dut.partition0, rxb_tb.dut.partition1, rxb_tb.dut.partition2, rxb_tb.dut.partition3
   PASS  drc          3 of 3 items passed, 613 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
           note: 12644 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 702 s
           note: survivor 28 (all): rtl/port/rxb_port_pkg.sv:94: walker.l_rect[3] stuck at 0 in '5'(j % 6) + {1'b0, offset}', in the logic of walker.n_mask (Yosys's $add, pin B, bit 3 of 4)
           note: survivor 90 (control): rtl/port/rxb_write_ctrl.sv:239: the value after 'if (release_position ? !pq_valid[1] : !pq_valid[0]) begin' stuck at 1, in the logic of write_ctrl.pq_stamp
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 50 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   slack/setup/func/SS: 0.015478 ns (at least 0), wr_tag[9] to wr_fifo.g_entry[0].value[129]$_DFF_P_/D
   slack/output_setup/func/SS: 0.042006 ns (at least 0), core_read.rd_data[2]$_DFF_P_/QN to rd_data[2]
   slack/hold/func/FF: 0.004648 ns (at least 0), walker.wb_rd_row[1]$_DFFE_PP_/QN to walker.wb_rd_row[0]$_DFFE_PP_/SI
   ir/drop/VDD: 0.20143 % (at most 0.5), 1.41 mV at core_read.rd_data[25]$_DFF_P_ (5.103, 2.97)
   ir/drop/VSS: 0.20429 % (at most 0.5), 1.43 mV at clkbuf_leaf_5_cclk (14.742, 76.14)
   goals/die_area_um2: 4049.2 (at most 4050)

Top
---

.. code-block:: text

   signoff 1.6d: rxb_top (block, asap7); logs in /var/cache/rxb/release13_build/signoff/rxb_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
           note: cells inside rxb_port are not counted
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 49 s
           note: constant outputs that are listed: 34
           note: unread inputs that are listed: 51
   PASS  design       14 of 14 items passed, 66 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 154 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  parasitics   3 of 3 items passed, 258 s
   PASS  electrical   13 of 13 items passed, 260 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 263 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rxb_port
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  corners      11 of 11 items passed, 269 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  crossings    10 of 10 items passed, 272 s
           note: crossings inside rxb_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/crst*_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          6 of 6 items passed, 279 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  grid         7 of 7 items passed, 287 s
   PASS  macros       11 of 11 items passed, 476 s
   PASS  bench        20 of 20 items passed, 476 s
   PASS  power        8 of 8 items passed, 530 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rxb_port counts with the 5.901 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 604 s
   PASS  lvs          7 of 7 items passed, 639 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rxb_port
   PASS  clocks       16 of 16 items passed, 656 s
   PASS  exceptions   3 of 3 items passed, 656 s
   PASS  constrained  19 of 19 items passed, 656 s
           note: timed by set_max_delay alone, with no port budget: crst0_n, crst1_n, crst2_n, crst3_n, frst_n and 1 more
   PASS  sdc          25 of 25 items passed, 659 s
   PASS  routing      5 of 5 items passed, 721 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1544 s
           note: static, with ideal supplies: VDD at the 354 points of power.sources; VSS at the 348 points of power.sources
   PASS  mutants      2 of 2 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 2251 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 109643 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack/setup/func/SS: 0.032664 ns (at least 0), wr2_tag[9] to partition2/wr_tag[9]
   slack/output_setup/func/SS: 0.049379 ns (at least 0), partition0/rd_data[71] to rd0_data[71]
   slack/hold/func/FF: 0.007233 ns (at least 0), g_edge[1].side_e.g_bank[2].arbiter.held_row[7]$_DFF_P_/QN to g_edge[1].side_e.g_bank[2].arbiter.held_row[2]$_DFF_P_/SI
   slack/hold/shift/FF: 0.007233 ns (at least 0), g_edge[1].side_e.g_bank[2].arbiter.held_row[7]$_DFF_P_/QN to g_edge[1].side_e.g_bank[2].arbiter.held_row[2]$_DFF_P_/SI
   ir/drop/VDD: 0.92343 % (at most 2.5), 6.46 mV at _18518_ (273.294, 112.59)
   ir/drop/VSS: 0.96714 % (at most 2.5), 6.77 mV at clkbuf_leaf_9_xclk (399.06, 125.82)
   crossings/qualified/ahb_regs.snap_clear: 158 crossings (the entry of snap_clear and snap_clear_errors)
   coverage/lines: 100 % (at least 90), 582 of 582 covered
   coverage/branches: 100 % (at least 90), 233 of 233 covered
   goals/bench_write_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_latency_core_cycles: 12 (at most 22)
   goals/die_area_um2: 1.0036e+05 (at most 1.0036e+05)
