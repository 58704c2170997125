Sign-off excerpts
=================

The verdicts of the last whole sign-off run of each level and a few of its
items, copied from the sign-off command's output and report. The partition
ran on the layout of commit d01bbfd, the top on commit 883f881.

Partition, run r08
------------------

.. code-block:: text

   signoff 1.6d: rxb_port (block, asap7); logs in build/signoff/rxb_port
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  crossings    6 of 6 items passed, 53 s
   PASS  lvs          7 of 7 items passed, 54 s
   PASS  equiv        5 of 5 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 56 s
   PASS  electrical   13 of 13 items passed, 56 s
   PASS  slack        30 of 30 items passed, 57 s
   PASS  corners      11 of 11 items passed, 57 s
   PASS  constrained  19 of 19 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 245 s
   PASS  exceptions   3 of 3 items passed, 245 s
   PASS  sdc          21 of 21 items passed, 246 s
   PASS  rtl          5 of 5 items passed, 364 s
   PASS  routing      5 of 5 items passed, 698 s
   PASS  bench        16 of 16 items passed, 922 s
   PASS  coverage     3 of 3 items passed, 937 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  power        4 of 4 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 948 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 1006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. code-block:: text

   slack setup/func/SS: 0.011113 ns (at least 0), wr_data[3] to core_write.position_col[3]$_DFFE_PP_/D
   slack hold/func/FF: 0.002417 ns (at least 0), wr_fifo.g_entry[0].value[30]$_SDFF_PP0_/QN to wr_fifo.g_entry[3].value[30]$_SDFF_PP0_/SI
   slack setup/shift/SS: 0.47314 ns (at least 0), crst_n to reset_ctrl.core_reset_sync.stage1$_DFF_P_/D
   slack hold/shift/FF: 0.002417 ns (at least 0), wr_fifo.g_entry[0].value[30]$_SDFF_PP0_/QN to wr_fifo.g_entry[3].value[30]$_SDFF_PP0_/SI
   ir drop/VDD: 0.22886 % (at most 0.5), 1.6 mV at clkbuf_leaf_6_xclk (10.746, 63.99)
   ir drop/VSS: 0.24957 % (at most 0.5), 1.75 mV at clkbuf_leaf_1__04811_ (4.86, 3.24)
   power total: 5.811 mW on the run test=workload, mode func, corner TT

Top, run r09
------------

.. code-block:: text

   signoff 1.6d: rxb_top (block, asap7); logs in build/signoff/rxb_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  crossings    10 of 10 items passed, 126 s
   PASS  corners      11 of 11 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  rtl          6 of 6 items passed, 742 s
   PASS  power        8 of 8 items passed, 789 s
   PASS  bench        20 of 20 items passed, 939 s
   PASS  macros       11 of 11 items passed, 955 s
   PASS  coverage     3 of 3 items passed, 1028 s
   PASS  clocks       16 of 16 items passed, 1068 s
   PASS  constrained  19 of 19 items passed, 1068 s
   PASS  exceptions   3 of 3 items passed, 1068 s
   PASS  sdc          25 of 25 items passed, 1070 s
   PASS  gatesim      24 of 24 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1211 s
   PASS  routing      5 of 5 items passed, 1221 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 1729 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   slack setup/func/SS: 0.025697 ns (at least 0), scoreboard.stall_count[0]$_DFFE_PP_/QN to scoreboard.stall_count[27]$_DFFE_PP_/D
   slack hold/func/FF: 0.006933 ns (at least 0), g_edge[2].side_w.g_bank[0].arbiter.held_data[42]$_DFF_P_/QN to g_edge[2].side_w.g_bank[0].arbiter.held_data[41]$_DFF_P_/SI
   slack setup/shift/SS: 6.3263 ns (at least 0), scan_in[10] to partition2/scan_in[2]
   slack hold/shift/FF: 0.006933 ns (at least 0), g_edge[2].side_w.g_bank[0].arbiter.held_data[42]$_DFF_P_/QN to g_edge[2].side_w.g_bank[0].arbiter.held_data[41]$_DFF_P_/SI
   ir drop/VDD: 1.8889 % (at most 2.5), 13.2 mV at partition3 (533.862, 91.456)
   ir drop/VSS: 2.4847 % (at most 2.5), 17.4 mV at partition3 (533.67, 91.442)
   power total: 129.4 mW on the run test=workload, mode func, corner TT
   levels rxb_port: build/signoff/rxb_port/report.json says PASS
