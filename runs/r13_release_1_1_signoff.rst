r13: release 1.1 sign-off from a clean checkout
===============================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran once in a fresh clone
of commit 7e51390, placed beside the working checkout so that the lock check
compares the locked limits, with an empty build folder. It built both levels
from synthesis to GDS with 8 router threads, judged each level whole with
the sign-off command, ran the own checks, listed the spare cells and wrote
the hand-off views. Every step passed, in 1 h 35 min of wall time. The final DEF
of each level equals that of the last spare layout of run r12, built from
the same flow in the working checkout.

.. code-block:: text

   signoff: gds-rxb_port passed
   signoff: gds-rxb_top passed
   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: all passed (scan shift, SLVT, hold buffers, Gray skew, four-state reset,
               flat timing, clock trees, round trip)
   spares: total rxb_port: 6 groups, 152 cells, 152 free, free flops cclk 3, xclk 4
   spares: total rxb_top: 10 groups, 252 cells, 252 free, free flops fclk 2, xclk 9
   handoff: 24 views in build/handoff
   signoff: every step passed

The record check wrote the run's figures into ``runs/signoff.csv`` instead
of comparing them, because the spare cells and the new bench moved them;
the file is committed with this record. The partition's faults check
planted the slot-0 stamp variant and saw the bench fail on it:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 444 s
   caught by bench:run/test=position: BENCH FAIL, after: [4348.1 ns] position: ERROR core 1:
   rows 0 and 4 behind the position words: 0 requests and 4 words outstanding after 2000 core cycles

.. list-table::
   :header-rows: 1

   * - figure
     - rxb_port
     - rxb_top
   * - setup, SS (sign-off)
     - +15.5 ps
     - +27.4 ps (estimate: SRAM views)
   * - hold, SS and FF (sign-off)
     - +4.6 ps
     - +7.2 ps (estimate)
   * - static drop VDD / VSS
     - 0.20% / 0.20%
     - 0.80% / 0.88% (estimate: 2 mW per SRAM)
   * - power on the workload, TT
     - 5.90 mW
     - 129.3 mW (estimate)
   * - synthesized / placed cells, spares included
     - 9,516 / 12,955
     - 11,774 / 20,855
   * - spare cells
     - 152 in 6 groups, all free
     - 252 in 10 groups, all free
   * - die
     - 4,049.2 µm²
     - 100,355 µm²
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100% (233 of 233)
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20 (both survivors proved equivalent)
     - 100% / 100%
   * - hold buffers (own check)
     - 4.33%
     - 7.91%
   * - flat timing, setup / hold (own check)
     - +5.5 / +4.7 ps across both levels
     -
   * - clock trees at SS (own check)
     - ``cclk{k}`` 14.2 ps skew, 241.8 ps insertion
     - ``xclk`` 41.9 / 414.4 ps (SRAMs 54.1 ps early), ``fclk`` 10.3 / 189.5 ps

The run took 24 minutes longer than r11 (1 h 11 min), mostly in the
partition's faults check, which builds and runs the bench twice more, and in
the longer bench. The top's DRC ran the kit's deck on 209 of its 1,045
windows, as the sign-off command samples a die of this size, and the SRAMs
are black boxes. Nothing else was left out.
