r18: release 1.3 sign-off from a clean checkout
===============================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran once in a fresh
clone of commit 358721b, placed beside the working checkout so that the lock
check compares the locked limits, with an empty build folder. It built both
levels from the folded sources, synthesis to GDS with 8 router threads,
judged each level whole with the sign-off command, ran the own checks on
both levels, listed the spare cells and wrote the hand-off views. Every step
passed, in 4,603 s (1 h 17 min) of wall time. Commits after 358721b change
only documents, run records, pictures and ``runs/signoff.csv``.

.. code-block:: text

   signoff: gds-rxb_port passed
   signoff: gds-rxb_top passed
   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: all passed
   total rxb_port: 6 groups, 152 cells, 152 free, free flops cclk 3, xclk 4
   total rxb_top: 10 groups, 252 cells, 252 free, free flops fclk 2, xclk 9
   handoff: 24 views in build/handoff
   signoff: every step passed

The final DEF of each level equals the one built in the working checkout
in run r17 (partition 04a8364a...8fa4, top 9dc1e15f...9eac), and the
partition's equals release 1.2's.

Testbench
---------

The bench takes every clock's period from a plusarg, with today's periods
as defaults: ``+period_ns`` for ``xclk`` (which the sign-off command passes),
``+cclk_period_ns`` for the core clocks, each core keeping its small offset
as a factor of the given period, ``+cclk<k>_period_ns`` for one core alone,
and ``+fclk_period_ns``. Cases that stretch or offset a core clock do so by
factors of its period. At the start of every run the bench measures each
clock over 16 cycles and stops with ``BENCH FAIL`` when the mean period is
more than 1 ps / 16 from its argument. ``make bench-clock-fails`` builds a
copy of the bench whose core clock 2 runs 0.1% slow, inside the sign-off
command's 1% window, and expects the failure:

.. code-block:: text

   BENCH FAIL clock cclk2: period 0.909375 ns over 16 cycles, argument 0.908500 ns, tolerance 0.000063 ns
   ok: bench_clock_slow caught

The checks of throughput, latency and the round trip already counted in
cycles. After this run, its twelve runs were made again from the command
line with the binary that its top sign-off built, once at today's periods
and once at exchange and core periods 10% shorter
(``+period_ns=0.757575 +cclk_period_ns=0.818181``, ``fclk`` at its
default), and the round-trip check ran on the RTL with the same plusargs
(``scripts/round_trip.py --plusargs``):

.. list-table::
   :header-rows: 1

   * - figure
     - today's periods
     - 10% shorter
   * - runs passing (BENCH PASS)
     - 12 of 12
     - 12 of 12
   * - write and read throughput, words per 1,000 core cycles
     - 1,000 / 1,000
     - 1,000 / 1,000
   * - uncontended read latency, core cycles (bound 22)
     - 12
     - 12
   * - round trip on the RTL, exchange cycles (bound 7)
     - 2 (145 reads)
     - 2 (154 reads)
   * - periods in use, ``xclk`` / ``cclk0`` to ``cclk3`` / ``fclk``
     - 0.84175 / 0.9085 to 0.9095 / 2.5 ns
     - 0.757575 / 0.81765 to 0.81855 / 2.5 ns
   * - bench cycles of the workload run
     - 6,874
     - 6,912

One case does not keep its intent at the shorter periods: the fabric reset
case that wants an exchange edge 0 to 23 ps ahead of the ``frst_n`` edge
searches the phases that the clocks reach, and at 10% shorter periods these
lie about 76 ps apart, so it ran with the nearest phase, 56 ps, and says so
in its log. Gate-level runs and other periods were not run.

The bench's tasks, and the functions that only tasks call, 136 in all,
are static methods of one class. The simulator had inlined every task at
every call site into one coroutine of 294,000 lines of C++ (19.9 MB), and
it compiles each class method once. The generated C++ fell from 28.5 MB to
5.1 MB, its largest function to about 3,300 lines, and the bench's build
from 23 minutes alone (run r16) and about 50 under load to under one. No
check, case or run was dropped.

Figures
-------

Against release 1.2 (run r16: the partition, and the changed top
``rxb_top_eco1``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r16)
     - release 1.3 (r18)
     - cause of the move
   * - partition setup, SS / hold, FF
     - +15.5 / +4.6 ps
     - +15.5 / +4.6 ps
     - none, same DEF
   * - partition power on the workload, TT
     - 5.895 mW
     - 5.901 mW
     - the workload's activity: the core clocks' start phases are now
       fractions of their period, and the run took 6,874 cycles, not 6,859
   * - top setup, SS, func / shift (estimate)
     - +27.5 / +6,242.4 ps
     - +32.7 / +6,228.2 ps
     - a new layout: the reset fan-out path that bound releases 1.1 and
       1.2 (``resets.exchange_rst_n`` into ``exchange_regs``) is no longer
       the worst, and the worst is now the write port input ``wr2_tag[9]``
       into partition 2's pin
   * - top hold, FF (estimate)
     - +7.2 ps
     - +7.2 ps
     - none
   * - top hold buffers (own check)
     - 7.91%
     - 8.32%
     - see run r17: most new buffers pad bank group 0's SRAM inputs, and
       the ``xclk`` tree is 20 ps shorter at the registers
   * - top placed cells, spares included / cell area
     - 20,855 / 2,761.6 µm²
     - 20,694 / 2,772.8 µm²
     - 247 more hold buffers, 331 fewer slew repair buffers (``load_slew*``)
       and 81 fewer timing repair buffers (``rebuffer*``), as fewer long
       nets cross partition 0
   * - top wire length
     - 558,142 µm
     - 533,979 µm
     - the read data mux in the fence: 360 fewer nets cross partition 0
   * - top static drop VDD / VSS (estimate)
     - 0.80% / 0.88%
     - 0.92% / 0.97%
     - the worst VDD point is the same pin channel of bank group 1
       (273.3, 112.6 µm); the worst VSS point moved to a clock leaf buffer
       in bank group 2's pin channel (399.1, 125.8 µm). The placement's
       currents there were not traced further.
   * - top power on the workload, TT (estimate)
     - 129.3 mW
     - 129.4 mW
     - the workload's activity, as for the partition
   * - flat setup / hold, func (own check)
     - +5.5 / +4.7 ps
     - +5.8 / +4.7 ps
     - setup: the worst path is a write port input (``wr0_tag[9]``)
       through the top's north strip into partition 0's write FIFO, and
       release 1.2's worst flat path was not recorded; hold: inside a
       partition's walker, the same as the partition alone
   * - ``xclk`` skew / insertion, flat (own check)
     - 41.9 / 414.4 ps
     - 47.5 / 392.4 ps
     - the top's new tree
   * - ``fclk`` skew / insertion (own check)
     - 10.3 / 189.5 ps
     - 14.3 / 200.2 ps
     - likely the read mux's 231 cells, which now share the fence with the
       fabric registers (not traced)
   * - Gray-bus skew, flat (own check)
     - 117.8 ps
     - 116.3 ps
     - the top's new wires
   * - scan flops, top
     - 22,670
     - 22,671
     - the SNAP [2] register, now in the RTL
   * - spares used
     - 7 of 252 at the top
     - 0 of 252, 0 of 152
     - the change is in the sources
   * - CI
     - 1,878 s
     - 331 s
     - the bench's build, below

Every other figure of the README's table is unchanged: throughput 1,000
words a port, read latency 12 core cycles, round trip 2 exchange cycles
(145 reads), coverage 100% of lines and branches, mutants 30 of 30 and
20 of 20 at the top and 29 of 30 and 19 of 20 in the partition, SLVT 0%,
``cclk`` skew and insertion 14.2 / 241.7 ps, partition hold buffers 4.33%
and drop 0.20%. ``runs/signoff.csv`` holds the new figures of both levels;
its ``rxb_top_eco1`` rows are release 1.2's and were not run again.

The top's worst hold at FF is a scan path between two registers of bank
group 1's arbiter (``held_row[7]`` into ``held_row[2]``'s scan input),
+7.2 ps in both modes. In release 1.2 it was a scan path in the reset
block, with the same margin. The flat run's worst hold (+4.7 ps) lies
inside a partition's walker, whose layout did not change.

Not done here: the top's DRC is the sign-off command's sampled run, the
SRAMs are black boxes, and ASAP7 has no LVS deck. The bench at 10% shorter
periods ran on the RTL only.

CI
--

``.ci/run`` ran once in a fresh clone of commit 3d10763, whose code equals
the release commit's, with an empty home folder and an empty build folder,
while the machine otherwise ran only the own checks' flat timing. It passed
in 331 s. Every part runs side by side; each sign-off call builds the bench
once and then runs it, and the times below come from each part's log and
the file times in its folder.

.. list-table::
   :header-rows: 1

   * - part
     - build
     - runs
     - whole part
   * - ``model`` (model tests, FIFO unit test)
     -
     -
     - 27 s
   * - ``port-design``
     -
     -
     - 13 s
   * - ``top-bench`` (lock, design, 12 runs)
     - 50 s
     - 6 s
     - 66 s
   * - ``top-coverage``
     - 55 s
     - 7 s
     - 74 s
   * - ``top-mutants`` (30 and 20 mutants)
     - 75 s
     - 241 s
     - 326 s
   * - ``snap-mutants`` (27 mutants and two bad inputs)
     - 37 s
     - 236 s
     - 275 s
   * - ``bench-clock`` (bad input, unoptimized build)
     - 48 s
     - 1 s
     - 49 s
   * - ``port-place``
     -
     -
     - 22 s
   * - ``port-equivalence``
     -
     -
     - 11 s
   * - ``port-early``
     -
     -
     - 201 s
   * - ``top-early``
     -
     -
     - 132 s
   * - ``floorplan-fails``
     -
     -
     - 4 s

The same run on a fresh clone of the release commit 5a2c6e3, tagged
``v1.3``, with an empty home folder on an otherwise idle machine, passed in
350 s (top-mutants 349 s, snap-mutants 283 s, port-early 215 s).

Release 1.2's CI took 1,878 s on an idle machine (run r16), bound by three
sign-off calls that each compiled the patched bench for over 20 minutes.
The top's mutants now bound CI.
