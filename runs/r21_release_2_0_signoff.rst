r21: release 2.0 sign-off of both grades from a clean checkout
==============================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran once in a fresh
clone of commit a8ac815, placed beside the working checkout so that the lock
check compares the locked limits, with an empty build folder. It built the
base grade's partition and top, synthesis to GDS with 8 router threads,
judged each level whole with the sign-off command, ran the own checks,
listed the spare cells and wrote the hand-off views; then it did the same
for the fast grade in ``build/fast``, and last it compared the base grade's
final DEFs with the digests of run r18. Every step passed, in 10,336 s
(2 h 52 min) of wall time. Commits after a8ac815 change only documents, run
records, pictures and ``runs/signoff.csv``.

.. code-block:: text

   signoff: gds-rxb_port passed
   signoff: gds-rxb_top passed
   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   signoff: signoff-rxb_port passed
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: signoff-rxb_top passed
   own checks: all passed
   signoff: own-checks passed
   total rxb_top: 10 groups, 252 cells, 252 free, free flops fclk 2, xclk 9
   signoff: spares passed
   handoff: 24 views in build/handoff
   signoff: handoff passed
   signoff: fast:gds-rxb_port passed
   signoff: fast:gds-rxb_top passed
   SIGNOFF PASS rxb_port_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   signoff: signoff-rxb_port_fast passed
   SIGNOFF PASS rxb_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: signoff-rxb_top_fast passed
   own checks: all passed
   signoff: fast:own-checks passed
   total rxb_top: 10 groups, 252 cells, 252 free, free flops fclk 2, xclk 9
   signoff: fast:spares passed
   handoff: 24 views in build/fast/handoff
   signoff: fast:handoff passed
   signoff: base-digests passed
   signoff: every step passed

The fast grade's final DEFs equal those built in the working checkout
during run r20 (partition 3d7bbf9c...4d7c, top 049905b0...3cff), and the
base grade's equal release 1.3's:

.. code-block:: text

   cd build && sha256sum --check /work/release20/runs/r18_final_def.sha256
   rxb_port/final.def: OK
   rxb_top/final.def: OK

Figures of the two grades
-------------------------

The base grade's layout and figures are release 1.3's (run r18), digit for
digit. The fast grade's come from the same RTL at 1,306.8 and 1,210 MHz:

.. list-table::
   :header-rows: 1

   * - figure
     - base grade
     - fast grade
     - cause of the difference
   * - partition setup, SS / hold, FF
     - +15.5 / +4.6 ps
     - +14.4 / +6.0 ps
     - the fast partition's worst setup is a write input (``wr_data[81]``) into the write FIFO, padded for hold with LVT delay cells
   * - partition output setup, SS
     - +42.0 ps
     - +22.2 ps
     - the output budget leaves 116.6 ps against 156.8 ps; SLVT output registers and earlier clocks make up most of it
   * - top setup, SS, func / shift (estimate)
     - +32.7 / +6,228.2 ps
     - +5.8 / +6,282.4 ps
     - the fast top's worst is the exchange reset's bound from ``xrst_n`` to its synchronizer, one xclk period
   * - top read data out, SS (estimate)
     - +49.4 ps
     - +16.5 ps
     - the 80 ps shorter room, less the fast partition's shorter clock latency and SLVT output cells
   * - top hold, FF (estimate)
     - +7.2 ps
     - +8.0 ps
     - a scan path in bank group 2's side logic
   * - hold buffers, partition / top (own check)
     - 4.33% / 8.32%
     - 4.12% / 4.05%
     - LVT delay cells in the partition; the larger SRAM clock offset at the top (run r19)
   * - SLVT share, partition / top (own check)
     - 0% / 0%
     - 8.44% / 0%
     - setup repair's swaps and the 125 output registers
   * - partition port skew, ``cclk``, SS
     - 7.5 ps
     - 36.7 ps (limit 41.3)
     - the output registers moved to earlier tree nets
   * - static drop, partition / top (top: estimate)
     - 0.20% / 0.92%, 0.97%
     - 0.26% / 1.11%, 1.16%
     - 10% higher switching, and 2.2 mW per SRAM
   * - power on the workload, partition / top (estimate)
     - 5.90 / 129.4 mW
     - 6.52 / 141.8 mW
     - every clock but ``fclk`` 10% faster
   * - leakage, partition / top
     - 0.017 / 2.34 mW
     - 0.028 / 2.34 mW
     - the partition's SLVT cells
   * - placed cells, partition / top, spares included
     - 12,955 / 20,694
     - 12,906 / 19,135
     - fewer hold buffers at the fast top
   * - top wire length
     - 533,979 um
     - 517,412 um
     - fewer hold buffers on the SRAM inputs
   * - flat setup / hold, func (own check)
     - +5.8 / +4.7 ps
     - +1.2 / +6.2 ps
     - the write inputs, whose 410 ps budget leaves the fast period shortest (review row N1)

Bench at the fast periods
-------------------------

The locked bench ran unchanged in both grades. At the fast grade every one
of its twelve runs gets ``+cclk_period_ns=0.826446`` from the design
description and ``+period_ns=0.765228`` from the sign-off command, and all
twelve print BENCH PASS on the RTL and on the netlists. The workload
carried 1,000 words per 1,000 core cycles each way, the uncontended read
took 12 core cycles, and the round trip on the RTL, at the same periods
(``scripts/round_trip.py --plusargs``), was 2 exchange cycles over 152
reads.

The fabric reset case of the ``registers`` run wants an exchange edge 0 to
23 ps ahead of the ``frst_n`` edge (review rows M3 and N2). At the fast
periods it reached an edge 2 ps ahead, inside that window. Its log still
says both that no lag in the window is reached and that the nearest is
0.002 ns, which contradicts itself; the bench is locked, so the line stays
as a listed weakness:

.. code-block:: text

   snap_errors: frst_n after a write of 1, exchange edge just ahead: the clocks reach no lag of 0.000 to 0.024 ns, the nearest is 0.002 ns
   snap_errors: frst_n after a write of 1, exchange edge just ahead: frst_n in the address phase of a write of 1, exchange edge 0.002 ns ahead of its data edge

Continuous integration
----------------------

CI runs the fast grade's parts beside the base grade's. A run of ``.ci/run``
on a clean clone of commit ef6bb05 (this release's documents on the code of
a8ac815), with an empty HOME and nothing else running, passed in 388 s
(``ci: 387 s in all``). An earlier run on commit e83e67c, at the lowest
scheduling priority beside a sign-off run of the fast top, took 528 s.

.. list-table::
   :header-rows: 1

   * - part
     - time (s), base grade
     - time (s), fast grade
   * - model
     - 17
     -
   * - port-design
     - 15
     - 13
   * - top-bench
     - 91
     - 91
   * - top-coverage
     - 95
     -
   * - top-mutants
     - 387
     -
   * - snap-mutants
     - 306
     -
   * - bench-clock
     - 61
     -
   * - port-place
     - 24
     - 27
   * - port-equivalence
     - 16
     - 14
   * - port-early
     - 237
     - 240
   * - top-early
     - 156
     - 167
   * - floorplan-fails
     - 7
     -

The fast grade's RTL is the base grade's, so coverage and mutants run once,
on the base grade's configuration; the fast sign-off runs both again on its
own design description.

What was not run or stays open
------------------------------

- No RTL change was made, so no fast RTL option exists and nothing of the
  design differs between the grades but the layout and the constraints.
- The fast partition's port registers stand 36.7 ps from the mean clock
  arrival (``port_skew_ns``), against the 41.3 ps that sign-off allows at
  the fast core period: the moved output registers use most of it.
- The fast grade's flat setup margin is +1.2 ps, on a write port input
  (``wr0_tag[2]``) through the position-word select into partition 0's
  write FIFO, and every partition's write inputs lie within 3.1 ps of it.
  The exchange reset's bound from ``xrst_n`` to its synchronizer keeps
  +4.6 ps. These are the paths that the statement's 410 ps input budget
  leaves shortest at the fast period (review row N1).
- Gate-level runs were made by the sign-off command only at the sign-off
  periods of each grade.
- The SRAMs are black boxes in DRC, and their timing and power rest on the
  kit's typical-only views, so the top's figures are estimates.
