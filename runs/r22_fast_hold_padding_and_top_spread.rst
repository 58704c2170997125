r22: hold padding on the fast partition's inputs, and the spread of the fast top
===============================================================================

Release 2.0 signed off the fast grade with thin setup margins: +1.2 ps flat
on ``wr0_tag[2]`` into partition 0's write FIFO, and +4.6 ps flat on the
exchange reset's bound from ``xrst_n`` to its first synchronizer stage (run
r21). This run looked for the cause of the first, tried to take back the
hold padding behind it at the partition's post-route ECO stage, and rebuilt
the fast top on the changed partition three times. The change was not
taken: the partition gained 18 ps on its inputs, but each new top came out
with a longer ``xclk`` tree, which the reset bound follows ps for ps, and
two of them missed the flow's gate at global route. The flow and the
layouts stay those of release 2.0. The run also traced the fast top's
``fclk`` insertion, which r21 left untraced.

All layouts were built with 8 router threads. Partition figures are the
flow's own timing on its extracted wires (``6_eco``), which read the worst
partition setup about 13 ps lower than the sign-off command does (+1.5
against +14.4 ps in r21).

Hold padding on the write inputs
--------------------------------

The flat report of r21 shows where the write input's time goes. Of the
515 ps from the pin to the FIFO entry at SS, 275 ps are six LVT delay cells
of hold padding, on a select net that also carries setup repair's inverters
``rebuffer496``, ``rebuffer498`` and ``rebuffer500``::

   410.00  438.43 v input external delay
    22.19  462.31 v input4938/Y (BUFx3_ASAP7_75t_L)
    31.36  493.67 v partition0/input1105/Y (BUFx2_ASAP7_75t_R)
    27.96  521.63 v partition0/_13798_/Y (AND4x1_ASAP7_75t_R)
    28.13  549.76 v partition0/_13799_/Y (AND2x2_ASAP7_75t_L)
    17.76  567.52 ^ partition0/rebuffer496/Y (INVx4_ASAP7_75t_R)
    49.55  617.07 ^ partition0/hold3267/Y (HB3xp67_ASAP7_75t_L)
   ...
    60.97  952.79 ^ partition0/hold4330/Y (HB1xp67_ASAP7_75t_L)
     1.23   slack (MET)

In the partition alone the same path keeps 88.1 ps of hold slack at FF,
where its padding takes 121.4 ps. Of the 161 hold cells on setup paths
under 40 ps from the write inputs, each kept 21.9 to 73.1 ps of hold slack
on its worst path through it, at the worst of the four hold scenes. Most of
the padding sits on the select net's trunk, which every FIFO entry shares,
so the entry that needs the most hold sizes it and every entry pays for
it. How the excess arose between the stages was not traced.

Taking the padding back
-----------------------

Each try ran the partition's ``6_eco`` stage on r21's routed partition with
one more step ahead of setup repair, for hold cells on setup paths under
40 ps at SS:

.. list-table::
   :header-rows: 1

   * - try
     - cells changed
     - worst setup at SS / hold at FF, from ``wr_*``
     - from ``rq_*``
     - from ``rd_ready``
   * - r21 as routed
     - none
     - +9.8 / 22.2 ps
     - +19.9 / 32.2 ps
     - +14.1 / 34.2 ps
   * - remove, judged on the timer after each removal
     - 156 removed
     - hold -12.9 ps at 16 ends after routing
     -
     -
   * - remove, planned on the routed timing, 15 ps kept
     - 120 removed
     - +15.6 / 14.1 ps
     - +31.2 / 27.3 ps
     - +26.3 / 17.5 ps
   * - swap to a faster cell, 10 ps kept
     - 207 resized
     - +27.5 / 10.8 ps
     - +36.0 / 16.7 ps
     - +43.0 / 12.4 ps
   * - swap to a faster cell, 15 ps kept
     - 200 resized
     - +27.8 / 14.2 ps
     - +36.3 / 16.7 ps
     - +33.8 / 20.6 ps

A removal joins two nets, whose wires the timer cannot judge until they are
routed again, so the first try's estimates were too kind and hold missed
after routing. The swap to the fastest of ``BUFx2``, ``HB1xp67`` to
``HB4xp67`` (LVT) with which every hold path through the cell keeps its
slack changes only the cell, and its figures after routing came within 1 ps
of the aim. Internal hold stayed at 6.2 ps and the hold buffers at 4.11% of
the partition's cell area.

The fast top on the changed partition
-------------------------------------

The partition's new timing views changed the top's placement and trees,
though nothing of the top changed. Figures at the top's global route:

.. list-table::
   :header-rows: 1

   * - top
     - ``xclk`` register mean, SS
     - worst setup (``xrst_n`` bound)
     - hold buffers
     - result
   * - r21
     - 353.1 ps
     - -19.0 ps
     - 4.05%
     - routed; +5.8 ps at sign-off
   * - partition with 10 ps kept
     - 374.2 ps
     - -37.1 ps
     - 8.02%
     - routed; +0.4 ps at the ECO stage
   * - partition with 15 ps kept
     - 375.6 ps
     - -39.0 ps
     - 6.65%
     - stopped: beyond the 38 ps gate
   * - the same, top tree of ``BUFx8`` to ``BUFx24``
     - 382.6 ps
     - -50.8 ps
     - 9.17%
     - stopped: beyond the 38 ps gate

The exchange reset's bound is a ``set_max_delay`` of one period with
``-ignore_clock_latency``, while its input delay of 365 ps counts from the
clock arrival L at the register nearest the mean ``xclk`` arrival. Its slack
is therefore 765.2 - 365 - 21 - 21 - L, about 358 - L ps, where 21 ps are
the pin and port buffer and 21 ps the flop's setup time (r21 flat:
L = 353.8 ps, slack +4.6 ps). It follows the tree about ps for ps, as the
table shows. The tree builder gave ``xclk`` means 21 to 30 ps longer than
r21's on the same scripts, as the partition's views moved the top's
timing-driven placement. The hold buffers moved with the tree: in the 8.02%
top, three SRAMs of bank group 1 found no tap early enough and hung only
16.5 to 28 ps ahead of the register mean at FF, against the aim of 40, and
the SRAMs' write data inputs took 346 hold buffers against 96 in r21.

So r21's fast top lies at the short end of the spread of its ``xclk``
insertion, and both its reset bound and its hold-buffer share rest on that.
A larger tree buffer did not shorten the tree. The top balances its
registers to the partitions' own, and in r21's flat path 171 ps of the
354 ps lie inside the partition; why the mean moved was not traced further.

The ``fclk`` tree of the fast top
---------------------------------

The fast top's ``fclk`` insertion is 235.0 ps flat against the base
grade's 200.2 ps (r21). Timed on each top's final database and SPEF at SS
(register means 215.6 and 181.2 ps in that timing), all of the 34.4 ps
arises ahead of the clock gate ``ahb_regs.read_gate``:

.. list-table::
   :header-rows: 1

   * - point, SS
     - base (r21 = r18)
     - fast (r21)
   * - root buffer
     - ``BUFx12`` at (0.6, 4.9) µm, by the port
     - ``BUFx8`` at (27.5, 1.6) µm, in the south strip under partition 0
   * - arrival at the root's input / output
     - 2.3 / 30.0 ps
     - 10.1 / 44.3 ps
   * - second buffer, 114 to 121 µm north
     - ``BUFx12``, out at 72.8 ps
     - ``BUFx4`` with four loads, out at 107.3 ps
   * - clock gate input
     - 74.2 ps
     - 108.3 ps
   * - gated registers (372), mean
     - about 182 ps
     - about 216 ps
   * - free registers (71)
     - 4 levels, about 176 ps
     - 5 levels, about 210 ps, balanced to the gated ones
   * - tree buffers / wire, tree builder's report
     - 23 / 938 µm
     - 32 / 1,258 µm

The tree builder placed the fast top's root 27 µm east of the ``fclk`` pin
and chose smaller buffers for the trunk up the west channel. That cost
14 ps to the root's output, 7 ps of wire on the trunk and 13 ps in the
second buffer. The channel's south end was not crowded after placement
(8 cells in its lowest 12 µm, against 41 in the base top), so crowding
there did not push the root away. Why the builder chose that place was not found. 235 ps is within
the 350 ps target.

Continuous integration
----------------------

CI now runs the equivalence proofs of the mutants that survive by design,
with their bad inputs, as the part ``mutant-proof`` (``make mutant-proof
mutant-proof-fails``). A run of ``.ci/run`` on a clean clone of commit
27e1d36 with an empty HOME passed in 364 s (``ci: 364 s in all``), bound by
the top's mutants as before:

.. list-table::
   :header-rows: 1

   * - part
     - time (s), base grade
     - time (s), fast grade
   * - model
     - 24
     -
   * - port-design
     - 15
     - 13
   * - top-bench
     - 98
     - 95
   * - top-coverage
     - 96
     -
   * - top-mutants
     - 364
     -
   * - snap-mutants
     - 318
     -
   * - bench-clock
     - 55
     -
   * - mutant-proof
     - 319
     -
   * - port-place
     - 25
     - 30
   * - port-equivalence
     - 16
     - 15
   * - port-early
     - 237
     - 245
   * - top-early
     - 174
     - 184
   * - floorplan-fails
     - 6
     -

Whole sign-off of main after the trials
---------------------------------------

``make signoff THREADS=8`` ran once in a fresh clone of commit 8425ca6
beside the working checkout, with an empty build folder. Every step passed
in 9,689 s (2 h 41 min). Without ``--record`` the sign-off command also
compared each level's figures with ``runs/signoff.csv`` and passed that
check, so each level shows one more check passed than in r21:

.. code-block:: text

   SIGNOFF PASS rxb_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS rxb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxb_port_fast: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS rxb_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: base-digests passed
   signoff: every step passed

The four final DEFs equal r21's (fast partition 3d7bbf9c...,
fast top 049905b0...), and flat timing gave the same +5.8 / +4.7 ps at the
base grade and +1.2 / +6.2 ps at the fast grade.

What was not run
----------------

- No sign-off command ran on the changed partition or the new tops. Their
  figures are the flow's own. The whole sign-off above ran on the layouts
  of release 2.0 only.
- The reset bound was not changed. Its form is the same at both grades,
  and at the base grade it keeps +53.1 ps flat (r21). The integration
  notes said it bounds the path from the pin; they now say that the input
  delay and the clock's insertion count in it too.
- The layouts were rebuilt with the release 2.0 flow after the tries, and
  the fast final DEFs equal those of r21.
