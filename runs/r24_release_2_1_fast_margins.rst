r24: release 2.1, wider margins at the fast grade, and a whole sign-off
=======================================================================

Release 2.0 signed off the fast grade with +1.2 ps of flat setup on the
write inputs and +4.6 ps flat on the exchange reset's bound (run r21).
Run r22 took 18 ps back on the partition's inputs by swapping hold padding
that setup repair had made needless, but each fast top rebuilt on that
partition came out with a longer ``xclk`` tree and missed the reset bound.
Run r23 traced that spread to the trunk to the partitions' ``xclk`` pins,
partly routed on M4, and tried the top with its clocks on M6 and M7. This
run takes both changes together, builds the fast grade from them, and signs
off all four levels in one whole ``make signoff``.

The change
----------

Both parts are settings of the fast grade, so the base grade's layout stays
release 1.3's:

- ``flow/lib/eco.tcl`` gets a step ahead of setup repair that the fast
  partition's settings switch on (``ECO_HOLD_RECOVERY_SLACK``). Each hold
  cell on a setup path under 40 ps at SS takes the fastest of
  ``BUFx2_ASAP7_75t_L`` and ``HB1xp67_ASAP7_75t_L`` to
  ``HB4xp67_ASAP7_75t_L`` with which every hold path through it keeps 15 ps
  in every scene. It resized 200 cells and routed 416 nets again.
- ``flow/rxb_top/fast.tcl`` routes the fast top's clock nets on M6 and M7
  (``MIN_CLOCK_ROUTING_LAYER``), prices the SRAM hang's wire at 0.9 ps/µm at
  both corners and lets it reach 120 µm for a tap, as found in run r23.

.. code-block:: text

   6_eco hold recovery: 200 hold cells on setup paths under 40 ps made faster, keeping 15 ps of hold
   6_eco cells: 0 added, 200 resized, 38 moved, 0 removed; 416 nets routed again
   6_eco after  func  FF hold  worst      6.23 ps,     0 ends under the margin
   6_eco hold buffers 1340, 104.5 um2 of 2543.5 um2 standard cells (4.11%, budget 8%)

The fast top on the changed partition
-------------------------------------

Built in the working checkout with 8 router threads, the fast top on the
changed partition kept its tree where r21's was. The flow's final report
against r21's:

.. list-table::
   :header-rows: 1

   * - figure, flow's final report
     - r21
     - r24
   * - worst setup, SS (``xrst_n`` bound)
     - +11.1 ps
     - +12.0 ps
   * - worst hold, FF
     - +7.9 ps
     - +7.7 ps
   * - ``xclk`` register mean / skew, SS
     - 324.7 / 23.9 ps
     - 323.5 / 24.8 ps
   * - partition ``xclk`` pins, SS
     - 147.0 to 153.7 ps
     - 132.5 to 148.6 ps
   * - ``fclk`` register mean, SS
     - 215.6 ps
     - 183.5 ps
   * - SRAM clock pins before the register mean, FF
     - 39.9 to 55.7 ps
     - 32.5 to 58.0 ps
   * - hold buffers
     - 4.05%
     - 6.76%

Flat across both levels, the reset bound rose by 10 ps and the write
inputs by 8 ps:

.. code-block:: text

   flat timing: mode   corner   setup WNS     setup TNS   ends    hold WNS      hold TNS   ends
   flat timing: func   SS          9.1 ps        0.0 ps      0     21.5 ps        0.0 ps      0
   flat timing: func   FF        164.1 ps        0.0 ps      0      6.2 ps        0.0 ps      0

   Startpoint: xrst_n (input port clocked by xclk)
     2.40  344.31 ^ partition3/rd_fifo.g_entry[1].value[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   365.00  709.31 ^ input external delay
           14.58   slack (MET)
   Startpoint: wr0_tag[6] (input port clocked by cclk0)
            9.14   slack (MET)

The top's hold buffers rose from 4.05% to 6.76% of its cell area, within
the 10% budget. Traced by the register each chain of hold buffers ends at,
the new ones pad the bank groups' registers of edges 0 and 2 (931 and 801
buffers, against 370 and 483 in r21), which capture the partitions'
``wb_*`` and ``eb_*`` requests. On M6 and M7 the partitions' ``xclk`` pins
spread over 16 ps at SS rather than 7 ps, so the earliest partitions launch
their requests earlier against the gaps' registers, and those paths need
more hold delay at FF.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran once in a fresh
clone of commit 764ae29, placed beside the working checkout so that the lock
check compares the locked limits, with an empty build folder. It built and
signed off both grades as in run r21, and last compared the base grade's
final DEFs with the digests of run r18. Every step passed, in 10,687 s
(2 h 58 min) of wall time, while other work ran beside it for its first
hour. Commits after 764ae29 change only documents, run records, pictures
and ``runs/signoff.csv``, whose fast rows the run renewed; its base rows did
not change.

.. code-block:: text

   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   signoff: signoff-rxb_port passed
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: signoff-rxb_top passed
   own checks: all passed
   signoff: own-checks passed
   SIGNOFF PASS rxb_port_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   signoff: signoff-rxb_port_fast passed
   SIGNOFF PASS rxb_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: signoff-rxb_top_fast passed
   own checks: all passed
   signoff: fast:own-checks passed
   handoff: 24 views in build/fast/handoff
   signoff: fast:handoff passed
   signoff: base-digests passed
   signoff: every step passed

The fast grade's final DEFs equal those built and judged in the working
checkout before the run (partition d30a4500...d48d, top bb02b077...4565),
and the base grade's equal release 1.3's. Before the run, the sign-off
command had also judged both fast levels of that working build alone,
with ``runs/signoff.csv`` compared rather than renewed; both passed, the
partition in 29 minutes and the top in 78.

The fast grade's own checks in the run:

.. code-block:: text

   PASS hold_buffers_rxb_port 4.11% limit=8%
   PASS slvt_share_rxb_port 8.44% limit=28%
   PASS hold_buffers_rxb_top 6.76% limit=10%
   PASS gray_skew_rxb_top 74.3ps
   PASS flat_timing_rxb_top setup_wns=9.1ps hold_wns=6.2ps
   PASS clock_tree_rxb_top skew=47.4ps insertion=363.7ps at SS
   PASS round_trip_rtl xclk_cycles=2 bound=7 reads=152

Figures of the fast grade
-------------------------

The base grade's layout and figures are release 1.3's, as in r21. The fast
grade's, from the sign-off command and the own checks of this run, against
release 2.0's (r21):

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r24
   * - partition setup, SS: worst / write inputs
     - +14.4 / +14.4 ps
     - +22.3 / +30.7 ps
   * - partition hold, FF
     - +6.0 ps
     - +6.1 ps
   * - top setup, SS, func (estimate)
     - +5.8 ps
     - +9.5 ps
   * - top hold, FF (estimate)
     - +8.0 ps
     - +7.2 ps
   * - flat setup / hold, func (own check)
     - +1.2 / +6.2 ps
     - +9.1 / +6.2 ps
   * - flat ``xrst_n`` bound
     - +4.6 ps
     - +14.6 ps
   * - hold buffers, partition / top (own check)
     - 4.12% / 4.05%
     - 4.11% / 6.76%
   * - ``xclk`` skew / insertion, flat, SS
     - 38.9 / 367.3 ps
     - 44.5 / 363.7 ps
   * - ``fclk`` skew / insertion, SS
     - 14.2 / 235.0 ps
     - 14.3 / 200.5 ps
   * - static drop at the top, VDD / VSS (estimate)
     - 1.11% / 1.16%
     - 0.94% / 0.94%
   * - power on the workload, partition / top, TT (estimate)
     - 6.52 / 141.8 mW
     - 6.54 / 142.0 mW
   * - placed cells, partition / top, spares included
     - 12,906 / 19,135
     - 12,906 / 20,001
   * - partition port skew, ``cclk``, SS
     - 36.7 ps (limit 41.3)
     - 36.7 ps (limit 41.3)

The fast partition's worst setup is now its read data output
(``rd_data[114]``), whose margin the change leaves as it was. The top
holds 1,193 more hold buffers than in r21 (3,046 against 1,853), as traced
above, and 327 fewer other cells.

Continuous integration
----------------------

A run of ``.ci/run`` on a clean clone of commit 9e0dd2f, the release
commit, with an empty HOME, passed in 443 s (``ci: 443 s in all``). Of
the parts that CI runs, only the fast partition's placement reads the
changed settings, and the new ones act after it, at the ECO stage and the
top's tree.

.. list-table::
   :header-rows: 1

   * - part
     - time (s), base grade
     - time (s), fast grade
   * - model
     - 23
     -
   * - port-design
     - 17
     - 18
   * - top-bench
     - 118
     - 122
   * - top-coverage
     - 126
     -
   * - top-mutants
     - 443
     -
   * - snap-mutants
     - 370
     -
   * - bench-clock
     - 77
     -
   * - mutant-proof
     - 419
     -
   * - port-place
     - 30
     - 35
   * - port-equivalence
     - 18
     - 18
   * - port-early
     - 290
     - 293
   * - top-early
     - 206
     - 205
   * - floorplan-fails
     - 8
     -

Not done
--------

Only one fast top was built on the changed settings, so how far its
``xclk`` mean still spreads between builds was not measured. The own trunk
of run r23 was not tried. The top's static drop fell, but its worst points
were not traced.
