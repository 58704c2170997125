Sign-off excerpts
=================

The verdicts of the release run r11 (``make signoff`` from a clean
checkout of commit 9fd49e7) for both levels, and a few items of each
report, copied from the sign-off command's output and its report. The line
of the lock check, which had nothing to compare outside the project's work
area (see r11), is left out.

Partition
---------

.. code-block:: text

   signoff 1.6d: rxb_port (block, asap7); logs in build/signoff/rxb_port
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  grid         7 of 7 items passed, 13 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  equiv        5 of 5 items passed, 31 s
   PASS  parasitics   3 of 3 items passed, 42 s
   PASS  electrical   13 of 13 items passed, 43 s
   PASS  slack        30 of 30 items passed, 43 s
   PASS  corners      11 of 11 items passed, 43 s
   PASS  lvs          7 of 7 items passed, 46 s
   PASS  crossings    6 of 6 items passed, 53 s
   PASS  routing      5 of 5 items passed, 107 s
   PASS  constrained  19 of 19 items passed, 181 s
   PASS  clocks       16 of 16 items passed, 181 s
   PASS  exceptions   3 of 3 items passed, 181 s
   PASS  sdc          21 of 21 items passed, 182 s
   PASS  rtl          5 of 5 items passed, 427 s
   PASS  bench        16 of 16 items passed, 1015 s
   PASS  coverage     3 of 3 items passed, 1134 s
   PASS  gatesim      24 of 24 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 1171 s
   PASS  power        4 of 4 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1194 s
   PASS  mutants      2 of 2 items passed, 1236 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

.. code-block:: text

   slack/setup/func/SS: 0.013044 ns (at least 0), wr_tag[2] to wr_fifo.g_entry[1].value[122]$_DFF_P_/D
   slack/output_setup/func/SS: 0.034688 ns (at least 0), core_read.rd_data[48]$_DFF_P_/QN to rd_data[48]
   slack/hold/func/SS: 0.021513 ns (at least 0), aligner.return_offset[2]$_DFF_P_/QN to aligner.return_mask[6]$_DFF_P_/SI
   ir/drop/VDD: 0.23429 % (at most 0.5), 1.64 mV at clkbuf_leaf_2_cclk (10.638, 143.37)
   ir/drop/VSS: 0.18271 % (at most 0.5), 1.28 mV at clkbuf_leaf_0__04778_ (3.672, 3.24)
   goals/die_area_um2: 4049.2 (at most 4050)

Top
---

.. code-block:: text

   signoff 1.6d: rxb_top (block, asap7); logs in build/signoff/rxb_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  crossings    10 of 10 items passed, 77 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 129 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  corners      11 of 11 items passed, 129 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  rtl          6 of 6 items passed, 672 s
   PASS  clocks       16 of 16 items passed, 827 s
   PASS  exceptions   3 of 3 items passed, 827 s
   PASS  constrained  19 of 19 items passed, 827 s
   PASS  sdc          25 of 25 items passed, 830 s
   PASS  macros       11 of 11 items passed, 990 s
   PASS  power        8 of 8 items passed, 1124 s
   PASS  routing      5 of 5 items passed, 1208 s
   PASS  bench        20 of 20 items passed, 1220 s
   PASS  coverage     3 of 3 items passed, 1224 s
   PASS  gatesim      24 of 24 items passed, 1299 s
   PASS  ir           2 of 2 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 1674 s
   PASS  drc          3 of 3 items passed, 1957 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. code-block:: text

   slack/setup/func/SS: 0.033223 ns (at least 0), wr2_tag[2] to partition2/wr_tag[2]
   slack/output_setup/func/SS: 0.036835 ns (at least 0), partition0/rd_data[39] to rd0_data[39]
   slack/hold/func/SS: 0.027408 ns (at least 0), g_edge[1].side_e.g_bank[2].arbiter.held_data[75]$_DFF_P_/QN to g_edge[1].side_e.g_bank[2].arbiter.held_data[78]$_DFF_P_/SI
   ir/drop/VDD: 0.94814 % (at most 2.5), 6.64 mV at _15642_ (454.572, 52.11)
   ir/drop/VSS: 0.87386 % (at most 2.5), 6.12 mV at _15642_ (454.572, 51.84)
   goals/bench_write_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_words_per_kcycle: 1000 (at least 1000)
   goals/bench_read_latency_core_cycles: 12 (at most 22)

