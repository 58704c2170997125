=============
Release notes
=============

Each release is a tag on main, and every release stays buildable from its
tag. The README gives the figures of the latest release and what stays
open; the figures and open items of an earlier release are in the README
at its tag.

Release 2.4
-----------

Release 2.4 is the tag ``v2.4`` on commit 2509ced, whose code is that of
commit 24c507d (run r27). It repairs one fault of the top's RTL at both
grades and lays out both tops anew.

- The apply's acknowledge may fall while the top is in its exchange reset
  but may not rise. An apply whose request reached the exchange in the
  top's reset, such as one written at power-up before ``xrst_n`` was
  released, was acknowledged without a load: APPLY read 0 and the shadow
  kept the reset geometry. Such an apply now loads in the first cycle after
  the reset, and APPLY reads 1 until then. Release 2.3's repair stands:
  APPLY is busy exactly once around a short top reset.
- The testbench's ``reset_x`` run has three cases that fail on the RTL
  before the repair at both grades' periods (a power-up with core 3
  disabled, an apply under a held ``xrst_n``, and an apply taken at the
  first ``fclk`` edge after the release), and keeps every earlier check.
- After the clock tree is built, the top of both grades hangs a partition
  ``xclk`` pin that is more than 8 ps early at FF against the median of the
  four on a buffer of its own, fed from the tree net that balances it. The
  base top's partition 2 had come 27 ps early, and its hold buffers had
  risen to 10.40% of cell area. The fast top sizes the two trunk levels
  below its root to ``BUFx16f_ASAP7_75t_L``, which took its register mean
  from 363.1 to 344.3 ps at SS, and the bound from ``xrst_n`` from a miss
  of 4.1 ps to +12.2 ps at sign-off and +16.5 ps flat.
- The partitions are unchanged at both grades. ``make base-digests``
  checks the base grade's final DEFs against run r27's digests.
- The change was made by new runs of both tops, not by an ECO, so no ECO
  or metal-only script was written.

Release 2.3
-----------

Release 2.3 is the tag ``v2.3`` on commit 62ef8b3, whose code is that of
commit 9d09260 (run r26). It repairs one fault of the
top's RTL at both grades and lays out both tops anew.

- The exchange side of the apply handshake (its synchronizer and
  acknowledge) takes no exchange reset, as the snapshot's already did. A
  one-cycle top reset during an apply made APPLY read 0 for one ``fclk``
  cycle and then 1 again, and loaded the shadow a second time. The
  exchange reset still returns the shadow to its reset geometry; an apply
  completes once, and software applies again once APPLY reads 0.
- The testbench's ``reset_x`` run has a case that fails on the RTL before
  the repair at both grades' periods, and keeps every earlier check.
- The top of both grades moves the exchange reset's first synchronizer
  stage beside its pin after placement, and the fast top sizes its
  ``xclk`` root buffer up to ``BUFx16f_ASAP7_75t_L``. On the repaired
  netlist the stage had been placed 98 µm from the pin and the bound from
  ``xrst_n`` missed by 54 ps at global route. The base grade's layout did
  not move with either setting.
- The partitions are unchanged at both grades. ``make base-digests``
  checks the base grade's final DEFs against run r26's digests.
- The change was made by new runs of both tops, not by an ECO, so no ECO
  or metal-only script was written. The project's one metal-only change
  (release 1.2) keeps its script and targets at tag ``v1.2``.

Release 2.2
-----------

Release 2.2 is the tag ``v2.2`` on commit c5fae1b, whose code is that of
commit ed36157 (run r25). It repairs five faults of the RTL at both grades,
and lays out all four levels anew from the repaired sources with the flow
and settings of release 2.1.

- The AHB-Lite slave takes an address phase also while the fabric reset's
  synchronizer still holds the registers in reset, and gives such a
  transfer one wait state. A transfer in the first two ``fclk`` cycles after
  ``frst_n`` rises was lost or misread.
- STATUS_k [13] and [14] (and ``sb_status``) count the word in the write
  controller's head register and the rectangles queued in the walker, which
  read as empty before.
- A partition holds the exchange-closing flag until its core side has seen
  it, so an exchange reset of one or two ``xclk`` cycles, which the top gives
  while every partition already acknowledges, raises ``rd_restart`` on
  every port.
- The SNAP clear bits take no fabric reset, and the exchange side of the
  snapshot handshake takes no exchange reset, so a cut snapshot clears all
  counters and errors or none, and the held registers load once per
  request. Two assertions in ``rxb_exchange_regs`` check both.
- The testbench, no longer locked, has a case for each fault, and keeps
  every earlier check; the documents state the repaired behaviour and close
  twelve places that were false or left the behaviour open.
- Both grades have new layouts. ``make base-digests`` checks the base
  grade's final DEFs against run r25's digests.

Release 2.1
-----------

Release 2.1 is the tag ``v2.1`` on commit 9e0dd2f, whose code is that of
commit 764ae29 (run r24). It widens the fast grade's margins, which were
thin in release 2.0, with two settings of the fast grade; the base grade's
layout stays release 1.3's.

- The fast partition's post-route ECO stage first takes back hold padding
  that setup repair made needless: each hold cell on a setup path under
  40 ps takes the fastest cell with which every hold path through it keeps
  15 ps (``flow/lib/eco.tcl``, switched on by ``flow/rxb_port/fast.tcl``).
  The partition's worst write input rose from +14.4 to +30.7 ps.
- The fast top routes its clock nets on M6 and M7, and its SRAM hang prices
  the wire from a tap at 0.9 ps/µm and reaches 120 µm for a tap
  (``flow/rxb_top/fast.tcl``). The trunk to the partitions can no longer
  fall to M4, which made the fast top's ``xclk`` tree spread between builds
  (run r23).
- Flat across both levels, the fast grade's setup rose from +1.2 to
  +9.1 ps and the exchange reset's bound from +4.6 to +14.6 ps. The fast
  top's ``fclk`` insertion fell from 235.0 to 200.5 ps, and its hold
  buffers rose from 4.05% to 6.76% of its cell area (run r24).
- Runs r22 and r23 record the trials behind the change, and the release
  notes moved from the README to this page.

Release 2.0
-----------

Release 2.0 is the tag ``v2.0`` on commit 842aea3, whose code is that of commit
a8ac815 (run r21). It adds the fast speed grade beside the base grade, from
the same sources:

- The fast grade runs ``xclk`` at 1,306.8 MHz and the core clocks at
  1,210 MHz, and keeps the statement's port budgets in picoseconds. Its
  levels ``rxb_port_fast`` and ``rxb_top_fast`` have design descriptions,
  constraints for both modes and sign-off configurations of their own,
  on the locked fast limits; the partition's budgets are derived from the
  fast top in the specification (Speed grades).
- ``make GRADE=fast`` builds it with the same scripts, reading
  ``flow/<level>/fast.tcl`` after each level's settings, in ``build/fast``. The
  base grade's stages do not depend on those files, and its final DEFs
  equal release 1.3's (``make base-digests``, a step of ``make signoff``).
- No RTL change was needed. The port paths were closed at the trial
  (run r20) by cell choice (LVT delay cells for hold, SLVT in setup repair
  and on the core-side output registers, 8.44% of the partition's cells),
  by a faster partition ``cclk`` tree of BUFx8 to BUFx24, and by moving the
  output registers to earlier tree nets within sign-off's port skew.
- The fast top hangs its SRAM clock pins 40 ps ahead at FF and 70 ps at
  SS, set from the base grade's hold buffers by endpoint group (run r19),
  which took its hold buffers to 4.05% of the cell area against the base
  top's 8.32%.
- Run r19 traces the base top's hold-buffer rise, static drop and ``fclk``
  insertion of release 1.3 to their cells; ``runs/signoff.csv`` holds only
  the levels that main builds.
- CI runs the fast grade's parts beside the base grade's, and ``make
  signoff`` builds and signs off all four levels (run r21).

.. image:: img/rxb_top_fast_routed.png
   :alt: Routed fast top, in the base grade's outline

Release 1.3
-----------

Release 1.3 is the tag ``v1.3`` on commit 5a2c6e3, whose code is that of
commit 358721b (run r18). It is the base of the next spin: the metal-only change of 1.2 is part of the sources, and both levels
are laid out from them. Against 1.2:

- SNAP bit [2] is in ``rtl/`` (``ahb_regs.snap_clear_errors`` and the errors'
  own clear), in the bench and its register model, and in the interface
  specification's SNAP row. The patch, the metal-only script, the change's
  sign-off configuration and its make targets left the main line; tag
  ``v1.2`` keeps them, and the specification keeps the metal-only procedure
  with release 1.2 as its worked example and the rules of review rows L1
  and L2. The top's qualified crossing names the new register.
- Both levels are laid out anew by the release flow. The partition's final
  DEF is equal to release 1.2's (run r17). The top's floorplan now fences
  the AHB-Lite read data mux with the fabric registers: outside the
  exclusive fence it stood across partition 0, and the folded top's global
  route failed at the west channel's north end (run r17). The spares are
  placed anew and all free.
- The bench takes every clock's period from a plusarg, checks each clock
  against it at the start of every run (``make bench-clock-fails`` shows the
  check failing), and passes whole at exchange and core periods 10%
  shorter (run r18). Its tasks are methods of one class, so the simulator
  compiles each once, and its build takes under a minute instead of over
  20; CI takes 331 s (review rows J1 and L4, closed).
- The targeted mutants of SNAP bit [2] run on the sources (``make
  snap-mutants``, in CI). ``make mutant-proof`` proves the lane-0 survivor
  equivalent in the register group; the lost-reset survivor stays argued.

Figures that moved against release 1.2 (run r18 against r16):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r16)
     - 1.3 (r18)
     - cause
   * - top setup, func SS
     - +27.5 ps
     - +32.7 ps
     - new layout; the worst path is now a write port input, not the reset fan-out
   * - top hold buffers
     - 7.91%
     - 8.32%
     - more hold delay at bank group 0's SRAM inputs; the ``xclk`` tree is 20 ps shorter at the registers
   * - top wire length
     - 558,142 um
     - 533,979 um
     - the read data mux inside the fabric fence: 360 fewer nets cross partition 0
   * - top placed cells, spares included
     - 20,855
     - 20,694
     - 331 fewer slew repair buffers on those nets, 247 more hold buffers
   * - top static drop, VDD / VSS
     - 0.80% / 0.88%
     - 0.92% / 0.97%
     - new placement; same worst VDD point, worst VSS point moved to bank group 2
   * - flat setup, func
     - +5.5 ps
     - +5.8 ps
     - the worst path is a write port input (``wr0_tag[9]``) through the top's north strip into partition 0; 1.2's worst flat path was not recorded
   * - ``xclk`` skew / insertion
     - 41.9 / 414.4 ps
     - 47.5 / 392.4 ps
     - the top's new tree
   * - ``fclk`` skew / insertion
     - 10.3 / 189.5 ps
     - 14.3 / 200.2 ps
     - likely the read mux's 231 cells in the fence (not traced)
   * - spares used
     - 7
     - 0
     - the change is in the sources
   * - CI
     - 1,878 s
     - 331 s
     - the bench builds in under a minute

The flat hold margin (+4.7 ps) lies inside a partition, whose layout did not
change, and the partition's figures are equal to 1.2's; its power moved
from 5.895 to 5.901 mW because the workload's core clock phases are now
fractions of their period.

Release 1.2
-----------

Release 1.2 is the tag ``v1.2`` on commit 5f0a7d3; releases 1.1 and 1.0 stay
buildable from ``v1.1`` and ``v1.0`` (the top of ``v1.1`` rebuilds to the start's
digest, and ``v1.0`` builds to GDS, both checked in run r16). The patch, the
script, the configuration and the make targets named below are kept at that
tag. Against 1.1:

- SNAP bit [2] (W) clears the sticky errors of every STATUS_k once they are
  captured and leaves the stall counters counting; [1] keeps its meaning
  and wins over [2], and [2] reads 0 (interface specification, register
  map). It is made in metal only on release 1.1's routed top: the fabric
  register group's spare flop, inverter, AOI22 and NOR2 hold the bit, and
  the scoreboard group's AOI22, inverter and NOR2 make the errors' clear.
  The partitions do not change. The cells, their places, the clock trees,
  the pins and the outline are release 1.1's (frozen check: 0 cells added,
  removed, moved or resized), and 23 nets are routed again.
- The RTL, bench, register model and constraint changes are a patch,
  ``eco/snap_errors.patch``, applied to a copy of the sources (``make
  eco1-src``); ``rtl/`` keeps release 1.1, whose rebuild is the change's start,
  refused unless its final DEF matches ``eco/rxb_top_1.1.sha256``. The change
  is ``flow/eco/snap_errors.tcl``, its sign-off ``signoff/rxb_top_eco1.toml``,
  and its build folder ``build/eco1/``.
- The hand-off views of the top (``make handoff``) now come from the changed
  top; the partition's are unchanged.
- New checks: the own checks on the changed top with the patched sources
  (``make own-checks-eco1``), the targeted mutants of the new logic
  (``make eco1-mutants``, with its bad inputs in ``make eco1-mutants-fails``),
  and the spare listing of the changed top (``make spares-eco1``).
- CI runs its parts side by side and judges the patched copy as well.
- Run r14 names the endpoints that took the top's new hold buffers between
  releases 1.0 and 1.1, and each spare group of the top's picture is
  labelled at its cells.

Its figures are the README's at the tag, from run r16 on commit 8a5600b. The
release commit differs from it in documents, run records, the help text of
``make help``, and the round-trip check's compiler option (commit 912fca1),
after which the own checks on the changed top were run again.

Release 1.1
-----------

Release 1.1 is the tag ``v1.1`` on commit 28eb973; release 1.0 stays
buildable from ``v1.0``.
Against 1.0 it adds spare cells and spare ports for metal-only changes and
closes two gaps of the testbench:

- Spare-cell groups in both levels' base layers, 6 in the partition and 10
  at the top, each in the region of the unit it serves, made by
  ``flow/lib/spares.tcl`` after the first global placement and stitched into
  the scan chains (review rows G3, H1, H5). ``make spares`` lists them and
  ``scripts/spares.py pick`` finds the nearest free one of a type.
- Spare ports ``sb_spare_in[3:0]`` and ``sb_spare_out[1:0]`` on each partition,
  tied per instance at the top (H4), listed in the partition's sign-off as
  an unread input and a constant output.
- The bench checks two waiting positions against the stamp rule (G1) and
  runs every AHB-Lite access under another subordinate's wait states, with
  a register model (G2). The top's branch coverage is now 233 of 233.
  ``make mutant-proof`` proves the real stamp-write survivor equivalent in
  the write controller, so both partition survivors are proved.
- The specification's Spare cells section says where the groups and spare
  ports are and how a metal-only change is made and signed off.

.. image:: img/rxb_top_spares.png
   :alt: Spare groups of the top, each a dot beside its unit's registers

Its figures are the README's at the tag, from run r13 on commit 7e51390; the
release commit differs from it only in documents, run records, pictures,
the mutant proof targets and the help text of ``make help``, none of which
``make signoff`` runs.

Release 1.0
-----------

Release 1.0 is the tag ``v1.0`` on commit 92ee44f. It holds the RTL of both levels, the
testbench and reference and protocol models, the constraints of both modes,
the layout flow with its ECO stage, the sign-off configurations, the
documents and the run records, and its figures came from run r11 on commit
9fd49e7. Against the layouts before it, it fixed the exchange reset's
recovery (review rows F1, F4, F10, F11), the position stamp's wrap (F3) and
the top's supply margin (F9), and added the post-route ECO stage (F8).
