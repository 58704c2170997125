r11: release sign-off from a clean checkout
===========================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran once in a fresh clone
of commit 9fd49e7 with an empty build folder. It built both levels from
synthesis to GDS with 8 router threads, judged each level whole with the
sign-off command, ran the own checks and wrote the hand-off views. Every
step passed, in 1 h 11 min of wall time with at most 10.9 GB of memory. The
layouts are identical to those of the same commit's layout runs on 4 and 6
threads (r10): the final DEF of each level compared equal.

.. code-block:: text

   signoff: gds-rxb_port passed
   signoff: gds-rxb_top passed
   SIGNOFF PASS rxb_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own checks: all passed
   handoff: 24 views in build/handoff
   signoff: every step passed

The lock check reads N/A because the clone stood outside the project's
work area, where the locked limits are kept; the limits it read are the
committed copies, which CI compares. The record check wrote the run's
figures into ``runs/signoff.csv`` instead of comparing them, because the
RTL change of r10 moved them; the file is committed with this record.

.. list-table::
   :header-rows: 1

   * - figure
     - rxb_port
     - rxb_top
   * - setup, SS (sign-off)
     - +13.0 ps
     - +33.2 ps (estimate: SRAM views)
   * - hold, SS and FF (sign-off)
     - +4.3 ps
     - +7.5 ps (estimate)
   * - static drop VDD / VSS
     - 0.23% / 0.18%
     - 0.95% / 0.87% (estimate: 2 mW per SRAM)
   * - power on the workload, TT
     - 5.87 mW
     - 129.5 mW (estimate)
   * - synthesized / placed cells
     - 9,512 / 12,818
     - 11,777 / 20,107
   * - die
     - 4,049.2 µm²
     - 100,355 µm²
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 99.57%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 100% / 100%
   * - hold buffers (own check)
     - 4.36%
     - 6.24%
   * - Gray-bus skew (own check)
     - 118.2 ps
     - 121.2 ps flat
   * - flat timing, func, setup / hold (own check)
     - not applicable
     - +4.1 / +4.3 ps

The top's DRC ran on 209 of 1,045 windows as the command samples them,
with the SRAMs as black boxes; the partition's on 36 of 54. The two
surviving partition mutants are the walker's lane mask, which
``make mutant-proof`` proves equivalent, and the pending queue's stamp
write, whose proof stays undecided after 960 s and which no bench check
catches yet. The top's branch left uncovered is the ``else`` of the
AHB-Lite data phase on ``hready``, which the top ties high.
