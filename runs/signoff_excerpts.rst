Sign-off excerpts
=================

The verdicts of the release run r13 (``make signoff`` from a clean
checkout of commit 7e51390 beside the working checkout) for both levels, and
a few items of each report, copied from the sign-off command's output and
its report.

Partition
---------

.. code-block:: text

   signoff 1.6d: rxb_port (block, asap7); logs in build/signoff/rxb_port
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 8 s
   PASS  grid         7 of 7 items passed, 15 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  lvs          7 of 7 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 56 s
   PASS  electrical   13 of 13 items passed, 56 s
   PASS  slack        30 of 30 items passed, 57 s
   PASS  corners      11 of 11 items passed, 58 s
   PASS  routing      5 of 5 items passed, 121 s
   PASS  rtl          5 of 5 items passed, 131 s
   PASS  clocks       16 of 16 items passed, 679 s
   PASS  exceptions   3 of 3 items passed, 679 s
   PASS  constrained  19 of 19 items passed, 679 s
   PASS  sdc          21 of 21 items passed, 680 s
   PASS  power        4 of 4 items passed, 1029 s
   PASS  equiv        5 of 5 items passed, 1040 s
   PASS  coverage     3 of 3 items passed, 1041 s
   PASS  bench        16 of 16 items passed, 1066 s
   PASS  crossings    6 of 6 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  gatesim      24 of 24 items passed, 1552 s
   PASS  mutants      2 of 2 items passed, 1626 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 444 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

.. code-block:: text

   slack/setup/func/SS: 0.015478 ns (at least 0), wr_tag[9] to wr_fifo.g_entry[0].value[129]$_DFF_P_/D
   slack/output_setup/func/SS: 0.042006 ns (at least 0), core_read.rd_data[2]$_DFF_P_/QN to rd_data[2]
   slack/hold/func/FF: 0.004648 ns (at least 0), walker.wb_rd_row[1]$_DFFE_PP_/QN to walker.wb_rd_row[0]$_DFFE_PP_/SI
   ir/drop/VDD: 0.20114 % (at most 0.5), 1.41 mV at core_read.rd_data[25]$_DFF_P_ (5.103, 2.97)
   ir/drop/VSS: 0.20429 % (at most 0.5), 1.43 mV at clkbuf_leaf_5_cclk (14.742, 76.14)
   structure/unread_input: 0 unlisted unread inputs
   structure/constant_output: 0 unlisted constant outputs
   faults/stamp_slot_zero: caught by bench:run/test=position: BENCH FAIL, after: [4348.1 ns] position: ERROR core 1: rows 0 and 4 behind the position words: 0 requests and 4 words outstanding after 2000 core cycles; see build/signoff/rxb_port/faults/stamp_slot_zero/run/bench/run.test=position.log
   goals/die_area_um2: 4049.2 (at most 4050)

Top
---

.. code-block:: text

   signoff 1.6d: rxb_top (block, asap7); logs in build/signoff/rxb_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  electrical   13 of 13 items passed, 91 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  corners      11 of 11 items passed, 96 s
   PASS  crossings    10 of 10 items passed, 97 s
   PASS  rtl          6 of 6 items passed, 119 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 331 s
   PASS  clocks       16 of 16 items passed, 707 s
   PASS  exceptions   3 of 3 items passed, 707 s
   PASS  constrained  19 of 19 items passed, 707 s
   PASS  sdc          25 of 25 items passed, 710 s
   PASS  coverage     3 of 3 items passed, 1004 s
   PASS  macros       11 of 11 items passed, 1133 s
   PASS  power        8 of 8 items passed, 1157 s
   PASS  bench        20 of 20 items passed, 1315 s
   PASS  gatesim      24 of 24 items passed, 1752 s
   PASS  routing      5 of 5 items passed, 1785 s
   PASS  ir           2 of 2 items passed, 1967 s
   PASS  mutants      2 of 2 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 2382 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   slack/setup/func/SS: 0.027374 ns (at least 0), resets.exchange_rst_n$_DFF_P_/QN to exchange_regs.frame_height[6]$_DFFE_PP_/D
   slack/output_setup/func/SS: 0.039324 ns (at least 0), partition0/rd_data[71] to rd0_data[71]
   slack/hold/func/FF: 0.007224 ns (at least 0), resets.xrst_n_pipe[1]$_DFF_P_/QN to resets.xrst_sync.stage2$_DFF_P_/SI
   ir/drop/VDD: 0.79714 % (at most 2.5), 5.58 mV at rebuffer1558 (273.186, 111.51)
   ir/drop/VSS: 0.88114 % (at most 2.5), 6.17 mV at _15678_ (454.464, 51.84)
   coverage/branches: 100 % (at least 90), 233 of 233 covered
   goals/bench_write_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_latency_core_cycles: 12 (at most 22)
   goals/die_area_um2: 1.0036e+05 (at most 1.0036e+05)

Changed top of release 1.2
--------------------------

The verdict of ``signoff/rxb_top_eco1.toml`` in the release run r16
(``make signoff`` from a clean checkout of commit 8a5600b beside the working
checkout), with the items of its frozen, goals and rtl checks from its
report. The partition and release 1.1's top gave the same verdicts and
figures in r16 as in r13 above.

.. code-block:: text

   signoff 1.6d: rxb_top_eco1 (block, asap7); logs in build/signoff/rxb_top_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
           note: cells inside rxb_port are not counted
   PASS  structure    7 of 7 items passed, 40 s
           note: constant outputs that are listed: 34
           note: unread inputs that are listed: 51
   PASS  design       14 of 14 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 78 s
   PASS  electrical   13 of 13 items passed, 83 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 84 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rxb_port
   PASS  corners      11 of 11 items passed, 88 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  placement    4 of 4 items passed, 91 s
   PASS  frozen       6 of 6 items passed, 96 s
   PASS  crossings    11 of 11 items passed, 99 s
           note: crossings inside rxb_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/crst*_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 200 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  clocks       16 of 16 items passed, 352 s
   PASS  constrained  19 of 19 items passed, 352 s
           note: timed by set_max_delay alone, with no port budget: crst0_n, crst1_n, crst2_n, crst3_n, frst_n and 1 more
   PASS  exceptions   3 of 3 items passed, 352 s
   PASS  sdc          25 of 25 items passed, 354 s
   PASS  lvs          7 of 7 items passed, 382 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rxb_port
   PASS  rtl          6 of 6 items passed, 1901 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 14 more
   PASS  macros       11 of 11 items passed, 3642 s
   PASS  power        8 of 8 items passed, 3708 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rxb_port counts with the 5.895 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  bench        20 of 20 items passed, 5436 s
   PASS  coverage     3 of 3 items passed, 5625 s
   PASS  routing      5 of 5 items passed, 5717 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 5724 s
   PASS  ir           2 of 2 items passed, 5845 s
           note: static, with ideal supplies: VDD at the 354 points of power.sources; VSS at the 348 points of power.sources
   PASS  mutants      2 of 2 items passed, 6223 s
   PASS  drc          3 of 3 items passed, 6382 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 110308 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   frozen base_layers pass 0 changes
   frozen placement pass 0 changes
   frozen clock_tree pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals nets_rerouted pass 23 (at most 23)
   rtl registers pass 3639 of 3639 registers' next states proved equal to the RTL
   ir drop/VDD pass 0.79714 % (at most 2.5), 5.58 mV at rebuffer1558 (273.186, 111.51)
   ir drop/VSS pass 0.88114 % (at most 2.5), 6.17 mV at _15678_ (454.464, 51.84)
   mutants all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
