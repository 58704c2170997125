=================
Integration notes
=================

``rxb_top`` is the tile-column reference exchange of the 8K decoder. It
connects to the four decoder cores, each on its own clock, to the video PLL's
exchange clock, and to the fabric through an AHB-Lite slave. It is delivered
as a hard macro of 548.694 × 182.898 µm that holds four hardened ``rxb_port``
partitions and 18 SRAMs. The core write ports and the clock inputs are on its
north edge, the read ports and the scan ports on its south edge, and the
AHB-Lite slave on its west edge. Its behaviour at the ports is specified in
the interface specification, and its design in the specification. The block
comes in two speed grades with the same outline, pins and views, and you
choose one of them for your SoC (see Speed grades).

Speed grades
============

Both grades are hardened from the same RTL and scripts. They have the same
outline, the same pins in the same places, the same view names and the same
port budgets in picoseconds, so either drops into the same slot. They
differ in these figures:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Base grade
     - Fast grade
   * - ``xclk``
     - 1,188 MHz (841.75 ps)
     - 1,306.8 MHz (765.228 ps)
   * - ``cclk0`` to ``cclk3``
     - 1,100 MHz (909.09 ps)
     - 1,210 MHz (826.446 ps)
   * - ``fclk``, scan shift clock
     - 400 MHz, 100 MHz
     - 400 MHz, 100 MHz
   * - setup uncertainty, ``xclk`` / core clocks
     - 25.3 / 27.3 ps
     - 22.96 / 24.80 ps
   * - scan ports in ``func``, outside the block
     - 400 ps
     - 300 ps
   * - power counted per SRAM
     - 2 mW
     - 2.2 mW
   * - threshold voltages
     - LVT and RVT
     - LVT and RVT, and SLVT in the partitions for the core-side output
       registers and where setup repair needs it
   * - hand-off views
     - ``build/handoff/<level>/``
     - ``build/fast/handoff/<level>/``
   * - SDC and Liberty
     - written for the base grade's periods
     - written for the fast grade's periods

The level in the folder names is ``rxb_port`` or ``rxb_top`` in both grades,
and the files in the folders have the same names. The SDC and Liberty views
hold each grade's clock periods, so take the views of the grade that you
integrate from its own folder and do not mix the folders.

Choosing a grade
----------------

Choose the base grade unless your SoC's bin runs the cores at 1,210 MHz. A
port moves one word per exchange cycle, so with the base grade's 1,188 MHz
exchange clock a 1,210 MHz core gets at most 982 words per 1,000 core
cycles, short of the 1,000 that the decoder needs. The fast grade raises the
exchange clock by the same 10% as the cores, and your video PLL must then
supply 1,306.8 MHz.

The fast grade costs power. Its partitions use SLVT cells for their
core-side output registers and where setup repair needs them, at most 28% of
a level's cells, so it leaks more than the base grade, which has no SLVT
cell. Its SRAMs are counted at 2.2 mW each because they are accessed more
often. The SLVT share, the power and the drop of each grade are in the
README's target table for that grade.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - Port
     - Frequency
     - Pin
     - Source and requirement
   * - ``xclk``
     - 1,188 MHz, fast grade 1,306.8 MHz
     - north edge, above the middle bank group
     - video PLL, half the 8K60 pixel clock in the base grade
   * - ``cclk0`` to ``cclk3``
     - 1,100 MHz, fast grade 1,210 MHz
     - north edge, above partition k
     - core k's own droop-adaptive generator. ``cclk{k}`` must be the clock
       of the core that drives ``wr{k}_*``, ``rq{k}_*`` and ``rd{k}_ready``
       and that takes ``rd{k}_*``, ``wr{k}_ready`` and ``rq{k}_ready``.
   * - ``fclk``
     - 400 MHz
     - west edge
     - the fabric clock of the AHB-Lite bus

The clocks may come from unrelated sources, and no phase relation between
them is assumed. Inside the block, each crossing between clocks goes through
a Gray-coded FIFO, a synchronizer or a handshake. A droop may stretch a core clock for any time,
because no logic of the exchange depends on a minimum core clock frequency.
The 1,100 MHz, or 1,210 MHz in the fast grade, is the rate at which the core
ports are timed.

``cclk{k}`` reaches no register of the top. It runs from its pin to partition
k, whose own tree is budgeted at 250 ps of insertion from the top's port, or
210 ps in the fast grade.
``xclk`` is built as one tree that is balanced across the top and the four
partitions. The measured skew and insertion of each tree are in the
README's target table of each grade.

Core protocol
=============

Writing a row
-------------

A core writes the samples beside its tile edges as 128-bit words on
``wr{k}_*``. Each word carries a 16-bit tag that names the strip, the
superblock row modulo 128 and the word in the slot (see Address map and
formats in the specification). One row of one strip is 192 words. Words 0 to
95 are the reconstructed kind and words 96 to 191 the loop-filtered kind.
Bits 127 to 120 of a word are ignored.

Within one row, strip and kind, you may write the words in any order, except
that the completion word (95 for the reconstructed kind, 191 for the
loop-filtered kind) must come after every other word of that kind. The
exchange moves the kind's done mark when the completion word reaches the
SRAM, and a neighbor's read of the row waits for that mark. A word written
after the completion word is therefore not covered, and a read of it may
return the old or the new data. Words written in address order visit the
three banks in turn.

Core 0 has no west neighbor and core 3 no east neighbor, so each of them
writes one strip only. A data word for the missing strip is dropped and sets
the core's tag error.

Positions
---------

A position word (word 255) carries the core's superblock column in
``wr{k}_data[4:0]`` and the row R in its tag. It tells the exchange that the
core needs no more neighbor data from rows before R, so its neighbors may
reuse row R-1 and older rows. A writer may write row R only while, for each
enabled neighbor, that neighbor has posted a position p with
signed7(R - (p + 3)) <= 0 (see Scoreboard in the specification). Until then
its words wait inside the partition, and ``wr{k}_ready`` falls after
``FIFO_DEPTH`` + 1 words.

A position word reaches the scoreboard only after the core has taken
``rd{k}_last`` of every rectangle accepted before it. A core that holds
``rd{k}_ready`` low therefore also holds back its neighbors' writers.

Core duties
-----------

The exact rules are in the interface specification (Core duties). In short,
each core must:

* post a position word before its first data word after its own reset,
* post a position of at least R-3 before asking a neighbor for row R,
* write each kind's completion word last, as described above,
* not make its writes wait on reads of its own, because ``rq{k}_ready``
  stays low once a waiting position word has 126 or 127 rectangles (which
  one is free) accepted after it,
* hold valid and the payload stable until each transfer,
* recover after ``rd{k}_restart`` as described in Recovery after an exchange
  reset.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Port
     - Clock
     - Resets
   * - ``xrst_n``
     - ``xclk``
     - the exchange side of each partition and the top's exchange logic
   * - ``crst{k}_n``
     - ``cclk{k}``
     - partition k's core side, and through the close handshake its exchange
       side
   * - ``frst_n``
     - ``fclk``
     - the AHB-Lite registers

Every reset is active low and synchronized inside in its own domain. You may
assert and release each of them at any time, and in any order or overlap,
because the partitions close and reopen their ports by a handshake between
their two clocks. You must meet these requirements:

* Every clock runs while any reset is asserted, including the clock of a core
  that is not used. A partition cannot close or reopen its ports without both
  of its clocks.
* At power-up, ``crst0_n`` to ``crst3_n`` are asserted together with
  ``xrst_n``. A partition's ports do not open after ``xrst_n`` alone until
  its core side has been reset once.
* ``crst{k}_n`` stays asserted for at least 10 cycles of the slower of
  ``xclk`` and ``cclk{k}``, and ``frst_n`` for at least 10 ``fclk`` cycles.

An ``xrst_n`` pulse that spans one rising edge of ``xclk`` resets the whole
exchange, because the top holds the reset request until every partition has
closed its ports.

Power-up
--------

Start all clocks, assert all resets, and release them in any order. Each
partition opens its ports once its core reset and the exchange reset have
both ended, and raises ``rd{k}_restart`` for one cycle as it does. At
power-up a core has nothing to reissue or write again, so it can ignore that
pulse. The geometry then in effect is the reset geometry (frame height 68,
tile width 30, start row 0, all cores enabled). If you need another, write
GEOM_SIZE and GEOM_START and then APPLY before the cores start. An apply
written while ``xrst_n`` is asserted loads once the exchange reset has
ended, and APPLY reads 1 until then, so release ``xrst_n`` before you wait
for APPLY to read 0. Each core then posts its position before its first
data word.

Exchange reset alone
--------------------

``xrst_n`` closes the ports of all partitions, resets each partition's exchange
side, and then resets the top's exchange logic.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - State
     - After an exchange reset
   * - writes that have not reached an SRAM
     - lost
   * - rectangles not fully returned
     - return no more words
   * - pending done marks
     - dropped
   * - positions
     - at the start row, not valid
   * - stall counters and sticky errors
     - zero
   * - geometry in effect
     - the reset geometry
   * - SRAM contents
     - kept
   * - applied done marks and their valid bits
     - kept
   * - GEOM_SIZE and GEOM_START in the AHB-Lite registers
     - kept
   * - the cores
     - not reset

An apply or a snapshot that meets the reset completes once, and APPLY reads 1
until its handshake has ended. An apply whose request reaches the exchange
while the top is in reset loads after the reset, so its geometry is in effect.
An apply whose load came before the reset leaves the reset geometry in effect,
and software cannot tell the two apart. Software must therefore wait until
APPLY reads 0 and then write 1 to APPLY again, because a write to APPLY while
it reads 1 is ignored. The fabric registers still hold the geometry, so no
other write is needed. While the reset geometry is in effect, a core that you
have disabled counts as enabled, and its neighbors' writers wait for a
position that it does not post.

If ``xrst_n`` is asserted again while all four partitions still acknowledge
the previous reset, the top resets for as many ``xclk`` cycles as it sees
``xrst_n`` low. For a pulse that spans one rising edge that is one cycle, and
the partitions see an ``xrst_n`` pulse of one or two cycles. Each partition
holds the pulse for its core side until that side has seen it. No port is
open then, so nothing is lost, and every port raises ``rd{k}_restart`` as it
opens. The bench simulates the case with traffic (see Limitations in the
specification).

Recovery after an exchange reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exchange replays nothing, because only the core knows which of its
requests and words were lost. Core k learns of the reset from
``rd{k}_restart``, a registered output in ``cclk{k}`` that is high for one
cycle as its ports open. ``wr{k}_ready`` and ``rq{k}_ready`` are low in that
cycle and can rise in the next one, so the core may withdraw or change a
transfer that it offered before the reset. The pulse does not wait for
``rd{k}_ready``, and ``rd{k}_valid`` is low in that cycle. A core reset alone
does not raise it. After the pulse the core does the following, in this order:

1. It posts again the last position that it had posted before its oldest
   rectangle whose ``rd{k}_last`` it has not seen, or its last position if
   every rectangle is complete. Its neighbors' writers wait until it does.
2. It reissues every rectangle whose ``rd{k}_last`` it has not seen, in the
   order of its first requests, each after the position that preceded it. A
   reissued rectangle returns all of its words again, including those that
   the core took before the reset.
3. For each strip and kind, it writes again every row after the applied done
   mark, or every row of its ring if the mark is not valid. Each row ends
   with its completion word, as in normal operation.

The marks for step 3 come from software. After the reset, software writes 1
to SNAP, polls SNAP until bit 0 reads 0, reads MARKS_k and passes the value
to core k. The low half of MARKS_k holds the marks of the core's west strip
(tag bit 15 = 0) and the high half those of its east strip, each with a row
and a valid bit for the reconstructed and the loop-filtered kind. The west
half of MARKS_0 and the east half of MARKS_3 read 0.

Step 1 is safe because no position past the core's oldest incomplete
rectangle reached the scoreboard before the reset, so the rows that the
reissued rectangles read have not been overwritten. The kept marks hold
every read of the rows that step 3 writes again until their completion words
reach the SRAM, so a reissued rectangle never returns a lost word as data.

Core reset alone
----------------

``crst{k}_n`` closes partition k's ports and flushes its FIFOs, walker,
pending position queue and reads in flight. A read that returns after the
reset is ignored. While the reset lasts, the top holds core k's position
invalid and at the start row, and holds invalid the done marks of the two
strips that core k writes. Writes that the top has already taken complete.
The other cores keep running. Their writers wait until core k posts a
position again, and their reads of core k's strips wait until it writes a
completion word of that kind again. ``rd{k}_restart`` is not raised. Where
core k resumes is left to the core (see Model-checking results in the
specification).

A core reset that overlaps an exchange reset has both effects. The
partition's ports open only after both resets have ended, and
``rd{k}_restart`` is raised as they do.

Fabric reset alone
------------------

``frst_n`` resets the AHB-Lite registers, the read copies of the status
snapshot and the fabric side of the apply and snapshot handshakes. The
exchange keeps running with the geometry last applied. GEOM_SIZE and
GEOM_START read their reset values afterwards, so write them again before
the next apply. The bus may start a transfer in the first ``fclk`` cycle
after ``frst_n`` rises. The slave then adds one wait state (see AHB-Lite
slave in the interface specification).

Pins
====

Every signal pin lies on the die edge. A port that is wired straight to one
partition pin stands in line with that pin.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Ports
   * - north
     - M5
     - ``wr{k}_*``, ``cclk{k}`` and ``crst{k}_n`` above partition k.
       ``xclk`` and ``xrst_n`` in a 4 µm band above the centre of the middle
       bank group.
   * - south
     - M5
     - ``rq{k}_*``, ``rd{k}_*`` and bits 4k to 4k+3 of ``scan_in`` and
       ``scan_out`` below partition k. ``scan_in[16]``, ``scan_in[18]``,
       ``scan_out[18]`` and ``scan_en`` below the west channel.
       ``scan_out[16]`` and ``scan_in[17]`` at the middle of the die, and
       ``scan_out[17]`` at its east end.
   * - west
     - M4
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``, ``fclk`` and
       ``frst_n``
   * - east
     - none
     - none

The unused bits 127 to 120 of ``wr{k}_data`` and ``rd{k}_data`` reach no
partition. Their pins stand over the channel east of partition k, or west of
it for partition 3. An M5 pin is 24 nm wide and 192 nm deep, and an M4 pin
192 nm wide and 24 nm deep. The block routes on M1 to M7, and its LEF blocks
every layer that it occupies over the whole outline, so no chip wire can
cross it.

Port budgets
============

These are the functional budgets at the top's pins, as the sign-off
constraints give them. They are the same in both grades, apart from the
scan ports in ``func``. The budgets of the core ports count from the
``cclk{k}`` edge at the block's own pin, because ``cclk{k}`` reaches no
register of the top. Those of the ``xclk`` and ``fclk`` ports count from the
mean arrival of that clock at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Clock
     - Input delay, min and max (ps)
     - Output delay, min and max (ps)
   * - ``wr{k}_valid``, ``wr{k}_data``, ``wr{k}_tag``
     - ``cclk{k}``
     - 0, 410
     -
   * - ``rq{k}_valid``, ``rq{k}_rect``, ``rd{k}_ready``
     - ``cclk{k}``
     - 0, 365
     -
   * - ``wr{k}_ready``, ``rq{k}_ready``, ``rd{k}_valid``, ``rd{k}_data``,
       ``rd{k}_last``, ``rd{k}_restart``
     - ``cclk{k}``
     -
     - 0, 455
   * - ``crst{k}_n``
     - ``cclk{k}``
     - 0, 365
     -
   * - ``xrst_n``
     - ``xclk``
     - 0, 365
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``frst_n``
     - ``fclk``
     - 0, 1,380
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``fclk``
     -
     - 0, 1,250
   * - ``scan_in``, ``scan_out`` of each chain, in ``func``
     - the chain's clock
     - 0, 400 (fast grade 0, 300)
     - 0, 400 (fast grade 0, 300)

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads
10 fF. The core-side outputs all come straight from flops, because the
output budget leaves their clock-to-output 909 - 455 - 27 = 427 ps from the
``cclk{k}`` edge at the pin (period, output budget, setup uncertainty). In
the fast grade it leaves 826 - 455 - 25 = 347 ps, because the output budget
keeps its picoseconds.

The raw resets are asynchronous to their clocks. Each must reach the first
stage of its synchronizer within one period of its clock (841.75 ps for
``xrst_n``, 909.09 ps for ``crst{k}_n``, 2,500 ps for ``frst_n``, and
765.228 ps and 826.446 ps for the first two in the fast grade), and none
has a hold check. The period counts from the clock edge at the source, and
the path includes the reset's input delay. For ``xrst_n`` and ``frst_n``
that delay counts from the mean clock arrival at the top's registers, so the
clock's insertion delay comes off the bound as well. For ``xrst_n`` in the
fast grade, the pin, its port buffer and the flop's setup time must fit in
765.2 - 365 ps less the ``xclk`` insertion at the reference register, which
was 340.0 ps in run r27 and left +16.5 ps flat (350.9 ps and +7.1 ps in
release 2.3). ``hresp`` is a constant, and ``hreadyout`` comes straight
from a flop.

The block is signed off at SS (0.63 V, 100 °C, 5% OCV) for setup and at SS
and FF for hold, with a setup uncertainty of 3% of each period and a hold
uncertainty of 10 ps. In the shift mode the functional ports keep these
budgets against the 10 ns shift clock.

Power
=====

The block has one supply, VDD and VSS, with no power gating. Its supply pins
are the top's M7 straps, which run north to south over the whole die,
0.544 µm wide, with a VDD and VSS pair every 3.6 µm. Under them the top has M6
straps east to west, M5 straps in the channels and over each SRAM, and M1 and
M2 rails. The grid reaches the partitions through their M5 supply pins and
the SRAMs through their M4 stripes.

The static drop allowed on each rail is 3% of the supply, shared between the
two levels because their drops add. A partition is allowed 0.5% and the top
2.5%. The analysis feeds the M7 straps from 20 µm bumps every 50 µm, VDD and
VSS in turns, each bump feeding the straps of its net under its pad. The
drop figures hold for that feed. The drop in the chip's own grid and package
above M7 is not part of the block's share. Each SRAM is counted at 2 mW, so
the 18 SRAMs draw 36 mW. In the fast grade each is counted at 2.2 mW,
39.6 mW in all, because an SRAM's power follows its access rate. The drop
of each level and the power on the workload are recorded in the README's target table of each grade and in the
run records under ``runs/``. Because they rest on the power counted per SRAM
and on the SRAMs' typical views, they are estimates.

Scan
====

``scan_en`` high selects shift in all scan flops and opens all clock gates.
In shift, one tester clock drives all clock ports at 100 MHz. The block has
19 chains, so ``scan_in`` and ``scan_out`` are 19 bits wide. ``scan_in[i]``
feeds chain i and ``scan_out[i]`` ends it.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Chains
     - Ports
     - Clock tree
   * - partition k, chains 4k and 4k+1
     - ``scan_in[4k]``, ``scan_in[4k+1]``
     - ``xclk``
   * - partition k, chains 4k+2 and 4k+3
     - ``scan_in[4k+2]``, ``scan_in[4k+3]``
     - ``cclk{k}``
   * - top, chains 16 and 17
     - ``scan_in[16]``, ``scan_in[17]``
     - ``xclk``
   * - top, chain 18
     - ``scan_in[18]``
     - ``fclk``

Each chain stays within one clock tree, and chain lengths follow each tree's
flop count. The SRAMs are on no chain. Keep all resets released while you
shift, because the shift mode is timed with ``xrst_n``, ``crst0_n`` to
``crst3_n`` and ``frst_n`` held high. The scan ports have 3,000 ps outside
the block in and out in shift, against the chain's clock.

Tie-offs
========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Tie-off
   * - ``scan_en``
     - low in functional operation
   * - ``scan_in[18:0]``
     - low when no tester drives them
   * - a core that is not used
     - ``wr{k}_valid`` and ``rq{k}_valid`` low, ``rd{k}_ready`` high,
       ``cclk{k}`` running, and its enable bit cleared in GEOM_START. You
       may hold its ``crst{k}_n`` asserted, because a partition held in its
       core reset acknowledges an exchange reset on its own.
   * - ``hsel``
     - low when the fabric does not address the exchange

The unused bank interfaces of partitions 0 and 3 and the partitions'
neighbor inputs are tied inside the top and need nothing from you. So are
the partitions' spare inputs (``sb_spare_in``), each bit by a tie cell of its
own beside its pin. They and the spare outputs are reserved for a metal-only
change and carry nothing in this release. The spare cells of both levels are
listed by ``make spares`` (see Spare cells in the specification), and every
one of them is free in this release.

Hand-off views
==============

``make handoff`` builds the base grade's views of both levels from their
final databases into ``build/handoff/<level>/``, where level is ``rxb_port``
or ``rxb_top``. ``make GRADE=fast handoff`` builds the fast grade's views
into ``build/fast/handoff/<level>/``, with the same file names. Each stops
with an error if any view is missing or empty. None of the views is kept in
the repository.

The RTL in ``rtl/`` is the RTL of the delivered layout of both levels in
both grades.
Release 1.2 (tag ``v1.2``, commit 5f0a7d3) delivered its top with SNAP bit
[2] made in metal only, from a patched copy of release 1.1's RTL. From
release 1.3 the bit is part of ``rtl/``, and both levels are laid out from it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 38 18

   * - View
     - File
     - Use
     - Corner or mode
   * - GDS
     - ``<level>.gds``
     - layout for the chip merge. The top's holds the standard cells and
       the partitions' layouts. The SRAMs are empty cells, since the kit has
       no layout for them.
     - all
   * - LEF
     - ``<level>.lef``
     - abstract for placement and routing at the next level, with the
       outline, the signal pins with their layers, the obstructions and the
       VDD and VSS pins (M5 on the partition, M7 on the top)
     - all
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing model for the next level, with the port budgets as built.
       Each corner was written in a session that read that corner alone.
     - SS, TT, FF in ``func``
   * - netlist
     - ``<level>.v``
     - routed gate-level netlist without fill and tap cells, for
       simulation, equivalence and timing
     - all
   * - LVS netlist
     - ``<level>_lvs.v``
     - routed netlist with fill and tap cells and the supply connections,
       for LVS
     - all
   * - SPEF
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - extracted parasitics of the routed wires
     - SS, TT, FF
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints written from the final database, with the grade's clock
       periods
     - ``func``, ``shift``

The three SPEF files of a level are the same file. The kit's extraction
rules hold a single model, so the extraction cannot give corner-specific
parasitics, and you time every corner on the same wires.

The SDC files are written from the final database rather than copied from
``constraints/``. The committed files count the port budgets from a
register's clock pin that they pick from the built tree when they are read,
and they source a script outside the repository. The written files name
that pin, so you get the budgets that the block was closed against in any
session, including one with a single corner. They hold no comments, so read
``constraints/`` for the reasons behind each budget. The fast grade's
committed constraints are the files named ``<level>_fast``.

The top's three Liberty files rest on the kit's SRAM model, which has a
typical corner only and is derated by 10% in the constraints. Treat the
timing of paths through the SRAMs as an estimate at every corner. The
Liberty models hold the ``func`` mode alone. The model writer leaves out
the exceptions given with ``-to``, such as the bounds between unrelated
clocks, so an arc from a port to a register of another clock may come out
tighter in the model than in the block's constraints.

What the sign-off does not cover
================================

The sign-off command checks both levels in both modes at SS and FF with the
extracted parasitics. Its results, and what each run covered, are recorded
in the README's target table and in ``runs/``, which are the place to read
the final slack, drop and power. These limits hold for all runs:

* DRC at the top runs the kit's deck on a sample of the die's windows, not
  on all of them (209 of 1,045 in run r09). The SRAMs are black boxes, taken
  as the pins of their LEF.
* The kit has no LVS deck, so LVS traces metal to the cells' pins only.
* The SRAM model is typical only and is derated by 10% in both directions.
  Setup and hold of paths through the SRAMs, the power and the static drop
  are estimates, the last two also because each SRAM is counted at 2 mW, or
  2.2 mW in the fast grade.
* One extraction model serves all corners.
* Only the functional and shift modes are constrained. No capture mode is
  timed.
* The flat timing across both levels, the clock skew and insertion and the
  Gray-bus skew come from the project's own checks, not from the sign-off
  command.
* Recovery after an exchange reset rests on the cores and on software (see
  Limitations in the specification). What the protocol models cover of it
  is given in Model-checking results in the specification.
