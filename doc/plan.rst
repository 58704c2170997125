==============================
Tile-column reference exchange
==============================

Design
======

An 8K AV1 decoder splits each frame into four tile columns of 1,920 samples,
one per decoder core. The exchange lets each core hand the samples beside its
column edges to its neighbors. For every superblock row, a core stores the 12
luma and 6+6 chroma sample columns nearest each inner edge of its tile column,
once reconstructed and once loop-filtered. The core on the far side of that
edge fetches them as rectangles, to filter across the edge and to predict from
them as reference. The cores work a few superblock rows apart. The exchange keeps four
superblock rows of each strip in a ring of SRAM and stalls a writer before it
overwrites a row that a neighbor may still read.

The block is built in ASAP7 for 1,188 MHz. It has two levels.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Level
     - Instances
     - Contents
   * - ``rxb_port``
     - 4, hardened, identical
     - write and read ports of one core, its wr, rq and rd Gray FIFOs, write
       controller, rectangle walker, aligner and reset controller
   * - ``rxb_top``
     - 1
     - the four partitions, 18 SRAMs with an arbiter each in three bank
       groups, six return muxes, the scoreboard and the AHB-Lite register
       block

The tile boundaries inside the frame are the edges e0, e1 and e2, with edge e
between cores e and e+1. Each edge has two sides. Partition e writes side
``w`` with the columns at the east end of its tile, and partition e+1 reads
it. Partition e+1 writes side ``e`` with the columns at the west end of its
tile, and partition e reads it. Each side is one ring of three SRAM banks.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 16 34

   * - Clock
     - Top port
     - Partition port
     - Period
     - Source
   * - ``xclk``
     - ``xclk``
     - ``xclk``
     - 841.75 ps (1,188 MHz)
     - video PLL
   * - ``cclk0`` to ``cclk3``
     - ``cclk0`` to ``cclk3``
     - ``cclk``
     - 909.09 ps (1,100 MHz)
     - core k's droop-adaptive generator
   * - ``fclk``
     - ``fclk``
     - none
     - 2.5 ns (400 MHz)
     - fabric

In the functional mode ``func`` no two clocks are related. In the scan shift
mode ``shift`` one 100 MHz tester clock drives all clock ports and ``scan_en``
is 1. The 1,100 MHz of the core clocks is a
timing constraint only. A droop can stretch a core clock for any time, so no
logic of the exchange depends on a minimum core clock frequency.

Parameter
---------

``FIFO_DEPTH`` (N) of ``rxb_port`` sets the depth of all three FIFOs. It is
10, and 8 to 12 are legal. Each FIFO pointer is a 5-bit reflected Gray code
that uses the central 2N codes of the 32-code sequence: its binary index
counts from 16-N to 15+N and wraps back to 16-N, and the two ends of that
range differ in one bit. A pointer resets to the Gray code of 16-N. Full and
empty come from the difference of the binary indices modulo 2N, which is the
occupancy (0 to N).

Address map and formats
=======================

Words
-----

A word is 128 bits wide and carries 12 samples of 10 bits. Lane i occupies
bits 10i+9 to 10i (i = 0 to 11). The exchange stores and moves only bits 119
to 0. Bits 127 to 120 are ignored on ``wr_data``, are zero on ``rd_data``, and
are written as zero into the SRAMs.

Slot layout
-----------

A slot holds one superblock row of one side in 192 words.

============  =========================================================
Word in slot  Content
============  =========================================================
0 to 63       reconstructed luma, one word per sample row
64 to 95      reconstructed chroma, lanes 0 to 5 Cb, lanes 6 to 11 Cr
96 to 159     loop-filtered luma
160 to 191    loop-filtered chroma
============  =========================================================

Words 0 to 95 are of the reconstructed kind and words 96 to 191 of the
loop-filtered kind. Word 95 completes the reconstructed kind of a row and
word 191 its loop-filtered kind. These two are the completion words.

A word of superblock row R has the linear address
a = (R mod 4) × 192 + word. It lives in bank a mod 3 at bank row a div 3
(0 to 255). Because 192 is a multiple of 3, the bank is word mod 3 and the
bank row is (R mod 4) × 64 + word div 3, so a sequential stream visits the
three banks in turn.

Write tag
---------

=========  =====================================================================
Bits       Field
=========  =====================================================================
15         strip: 0 west strip (edge k-1 side ``e``, west gap), 1 east strip
           (edge k side ``w``, east gap)
14 to 8    superblock row R, mod 128
7 to 0     word: 0 to 191 data, 255 position word, 192 to 254 bad
=========  =====================================================================

A position word (word 255) carries the core's superblock column in
``wr_data[4:0]``. The strip bit and the other data bits are ignored. It tells
the exchange that the core needs no more neighbor data from any row before R,
so its neighbors may reuse row R-1 and older rows.

Row numbers keep counting across frame boundaries and wrap at 128. Rows are always compared by their difference taken as a signed 7-bit
number (-64 to 63), written signed7() below.

Read rectangle
--------------

==========  ===================================================================
Bits        Field
==========  ===================================================================
25          side: 0 west neighbor's east strip (``wb_``, edge k-1 side ``w``),
            1 east neighbor's west strip (``eb_``, edge k side ``e``)
24 to 18    superblock row R, mod 128
17          filtered: 0 reconstructed, 1 loop-filtered
16          chroma: 0 luma (64 rows, 12 lanes), 1 chroma (32 rows, Cb lanes 0
            to 5, Cr lanes 6 to 11)
15 to 10    first sample row F
9 to 4      count C, the rectangle has C+1 rows
3 to 0      offset O, the first sample column
==========  ===================================================================

The rectangle returns exactly C+1 words in order. Word i (i = 0 to C) is
sample row F+i, read from slot word base + F + i, with base 0 for
reconstructed luma, 64 for reconstructed chroma, 96 for loop-filtered luma
and 160 for loop-filtered chroma.

A word is not read, and is returned as all zeros, when its sample row F+i lies
beyond the plane (64 or more for luma, 32 or more for chroma) or when the
neighbor does not exist. Either case sets the core's request-error flag.

The aligner moves the requested first column to lane 0 and fills lanes past
the strip with zeros:

* Luma: output lane j is input lane j+O if j+O < 12, else 0.
* Chroma: for j = 0 to 5, output lane j is input lane j+O if j+O < 6, else 0,
  and output lane 6+j is input lane 6+j+O if j+O < 6, else 0.

An offset of 12 or more for luma, or 6 or more for chroma, therefore returns
zero words, and it also sets the request-error flag.

Pipeline
========

The exchange side of each partition runs on ``xclk`` and its core side on
``cclk``. Below, X0 to X3 are ``xclk`` edges and C0 is the ``cclk`` edge at
which the core's transfer is accepted.

Read
----

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Step
     - Edge
     - What happens
   * - rq FIFO write
     - C0
     - the rectangle and the new Gray write pointer are registered together
   * - pointer synchronizer
     - 2 to 3 X
     - two ``xclk`` flops, one more edge when the change falls close to an
       edge
   * - walker load
     - 1 X
     - the walker pops the rectangle and computes the first word's bank and
       row
   * - request register
     - X0
     - one word a cycle, on ``{g}_rd_valid``, ``{g}_rd_bank``,
       ``{g}_rd_row``, straight from flops
   * - arbitration
     - X1
     - the bank's arbiter grants the read in the top and the SRAM captures it
   * - return
     - X2
     - the side's 3:1 mux selects the SRAM output, and the partition's input
       register captures it
   * - aligner
     - X3
     - the aligned word and the rd FIFO write pointer are registered
   * - pointer synchronizer
     - 2 to 3 C
     - two ``cclk`` flops
   * - output register
     - 1 C
     - ``rd_valid``, ``rd_data``, ``rd_last`` at the port

The walker issues a word only when the rd FIFO has a free entry, counting the
words already between X0 and X3. Because the issue-to-write path therefore
sits inside the FIFO's refill loop, it must stay at the 4 X shown here, or a
FIFO of 10 no longer sustains one word per core cycle. A word that is not
read (absent neighbor, row past the plane) travels the same stages without a
gap request. The walker also holds a word that the read-after-write rule
below does not yet allow, and every word after it.

The uncontended latency, from the accepting edge C0 to the first
``rd_valid``, is at most 8 X + 4 C = 6.73 ns + 3.64 ns = 10.4 ns, or 11.4
core cycles, and at least 7 X + 3 C (9.5 core cycles). The bound is 22 core
cycles. From the request register to the input register a read takes exactly 2
X (X0 to X2), against a bound of 7 X. The latency run
of the testbench measures the first figure and the flow's round-trip script
the second. Both are budgets until those runs report.

Write
-----

The wr FIFO entry (an internal flag, the tag and data bits 119 to 0) and its
pointer are registered at C0. After the pointer synchronizer the write
controller looks at the FIFO head:

* A data word waits there until the scoreboard allows its row. It then moves
  into its gap's request register when that register is empty or is being
  taken in the same cycle.
* A position word moves into the pending queue (see Position release).
* A restore entry becomes a mark-only request on its gap (see Resets).
* A bad word is dropped and ``sb_err_tag`` is pulsed.

The request register presents one write per gap per cycle on ``{g}_wr_*``.
The top writes it into the SRAM at the next edge unless a read takes the bank
(see Bank arbitration). Without stalls a word reaches the SRAM 4 to 5 X after
C0.

Bank arbitration
----------------

For each side and bank the top has one held-write entry. Each cycle, each
bank serves one request in this order:

1. a read from the side's reader that hits the bank,
2. else the bank's held write,
3. else a new write to the bank.

When a new write and a read want the same bank, the write goes into that
bank's held entry. ``{g}_wr_ready[b]`` comes straight from a flop and is high exactly in
the cycles in which bank b's held entry is empty. The partition keeps a
write in its request register until a cycle with ``{g}_wr_ready`` of its
bank high, so writes to other banks continue while one bank's write waits.
Reads are never held, which keeps their latency fixed and their order that
of issue. The words of one rectangle visit a bank at most once in three
cycles.

Scoreboard
==========

The scoreboard in the top keeps for each core k a position row p_k (7 bits),
a column c_k (5 bits) and a position-valid bit v_k.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Effect
   * - exchange reset
     - p_k = start row, c_k = 0, v_k = 1, for every k
   * - core k's reset (``sb_crst`` of partition k high)
     - v_k = 0, p_k = start row
   * - position released by partition k
     - p_k = row, c_k = column, v_k = 1

Core k may write row R when, for each enabled neighbor n (k-1 and k+1 where
present), v_n = 1 and signed7(R - p_n) <= 3. A disabled neighbor
holds nobody back, and a writer with no enabled neighbor has no limit. A slot
is therefore reused only after both neighbors have passed its row, and after
a core reset the enabled neighbors' writers wait, whatever their row, until
that core posts a position again.

The top computes each writer's limit and registers it into three signals:

* ``sb_lim_hold``: high when an enabled neighbor's position is not valid.
* ``sb_lim_en``: high when one or more neighbors are enabled and valid.
* ``sb_lim_row``: p_n + 3 for the enabled, valid neighbor with the smaller
  position by signed7 difference.

The partition allows row R when ``sb_lim_hold`` is low and either
``sb_lim_en`` is low or signed7(R - ``sb_lim_row``) <= 0. Positions only grow
between resets, so a limit that arrives late is lower than the true one and
can only stall a writer.

Errors and counters
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Flag or counter
     - Set when
   * - distance error
     - two neighbors are both enabled and valid and
       abs(signed7(p_a - p_b)) > 60. The flag is sticky and shows in the
       status of both cores.
   * - column error
     - a core releases a column at or above the tile width. Sticky,
       per core.
   * - tag error
     - a word with a bad word number, or a data word for a strip that has no
       neighbor, is accepted. Sticky, per core.
   * - request error
     - a rectangle asks for a word past the plane, an offset past the strip,
       or an absent neighbor. Sticky, per core.
   * - stall counter
     - 32 bits, saturating. It counts the ``xclk`` cycles in which
       partition k's wr FIFO head is a data word waiting on the scoreboard
       (``sb_stall`` high).

Position release
----------------

A position word must not reach the scoreboard before the walker has issued
the reads that its core requested earlier, or a neighbor could overwrite the
rows that those reads still need. The core side counts accepted read
requests in ``rq_count`` (8 bits). When a position word is accepted, it is
stamped with ``rq_count``: the FIFO entry carries the stamp in data bits 15 to
8 and the column in bits 4 to 0, and its other data bits are zero.

The exchange side counts, in ``walker_done`` (8 bits), the rectangles whose
last word the walker has issued. A position word at the wr FIFO head moves in
one cycle into a 2-entry pending queue, which pops the FIFO, so the data words
behind it go on. When the queue is full, the position word stays at the head.
The entry at the front of the queue goes out on ``sb_pos_valid``, ``sb_pos_row`` and
``sb_pos_col`` (a registered one-cycle pulse) once
(``walker_done`` - stamp) mod 256 < 128, that is once every rectangle
accepted before it has been issued.

The comparison is modulo 256, so it holds only while a position word sees
fewer than 128 rectangles accepted after it before it is released. A position
word that waits long behind stalled data words while its core keeps reading
can exceed that.

Read-after-write hold
=====================

The scoreboard limits writers only, so a reader also needs to know what has
been written. For each side the top keeps two done marks (7-bit rows),
``done_recon`` and ``done_filt``, each holding the newest row for which that
kind's completion word has reached the SRAM. The reading partition receives the
marks of the sides it reads on ``{g}_done_recon`` and ``{g}_done_filt``,
registered at both ends. A word of row R and kind K leaves the walker only
when signed7(done_K - R) >= 0. Until then the walker stops at that word, and
the words after it wait too. Zero words are not held.

A mark follows the SRAM write of the completion word, not its acceptance.
Earlier words of the same side may still wait in held entries at that point,
so the top keeps the new mark pending (one per kind) and applies it in the
first cycle that ends with all three of the side's held entries empty.

The hold works only if the core writes each completion word after all other
words of its kind, row and strip. An exchange reset sets every mark to start
row - 1, meaning that no row of the frame is written, and the marks of the
sides that core k writes are also reset by core k's reset.

Resets
======

Every reset is active low and synchronous, and is synchronized in its own
domain. At the top, ``xrst_n`` passes a 2-flop synchronizer and two more
``xclk`` stages and then drives the partitions' ``xrst_n`` and the top's own
exchange logic. ``frst_n`` passes a 2-flop synchronizer in ``fclk``. Each
``crst{k}_n`` goes raw to partition k, which synchronizes it into ``cclk``
with two flops.

Close and acknowledge
---------------------

Each partition's reset controller keeps every port from accepting a transfer
while the logic that would take it is in reset. It uses a handshake rather
than a fixed delay, because a stretched core clock would break any fixed
delay.

On the exchange side, ``x_closing`` is ``!xrst_n`` registered. The core side
has three states:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Ports and outputs
     - Leaves when
   * - CLOSED
     - ``wr_ready``, ``rq_ready`` and ``rd_valid`` low, core-side FIFO
       pointers held at reset, ``c_closed`` = 1
     - the synchronized core reset and the synchronized ``x_closing`` are
       both deasserted, to WAIT
   * - WAIT
     - ports still closed, ``c_closed`` = 0
     - synchronized ``x_running`` high and restore entries (if any) written,
       to OPEN
   * - OPEN
     - ports in normal operation
     - the synchronized core reset or the synchronized ``x_closing`` is
       asserted, to CLOSED

The core side enters CLOSED from any state. ``x_reset``, the synchronized
``c_closed``, resets the partition's exchange side: the walker, write
controller, aligner, exchange-side FIFO pointers, pending queue and
read-return tracking. ``x_running`` is ``!x_reset`` registered. The exchange
side thus goes into reset after the core side's ports are closed, and comes
out of it before they open again.

Exchange reset alone
--------------------

``xrst_n`` resets the whole exchange domain. The top's exchange logic resets
as soon as the pipeline delivers the reset: positions, marks, limits, held
entries, stall counters, sticky errors and the geometry shadow go to their
reset values. Each partition closes its ports, resets its exchange side, and
reopens. Every word and request in flight in the exchange is discarded: a
write not yet in an SRAM is lost, and a rectangle not fully returned returns
no more words. The SRAM contents are kept. Note that the top's exchange logic
is already in reset while the partitions close. Until a port has closed, a few
core cycles later, it can still accept words and rectangles, which are
discarded like the rest, and the read words it delivers in that time are not
defined. The shadow returns to its reset geometry (height 68, width 30, start row 0, all cores enabled), and an apply
in progress completes after the reset.

Because the cores are not reset, they go on where they were, typically rows
past the start row. To avoid a deadlock of all write ports, the core side
keeps, in ``cclk`` registers that only the core reset clears, the last
accepted position (row, column, valid) and four last completion marks (west
reconstructed, west filtered, east reconstructed, east filtered, each a row
and a valid bit). A mark register is loaded whenever the port accepts a
completion word (95 or 191) for its strip. When the core side reopens after an
exchange reset, and before it raises ``wr_ready``, it first queues in the wr
FIFO a restore entry for each valid mark, and then, if valid, the last
position as an ordinary position word with the stamp ``rq_count``, which is 0
at that point. Restore entries carry the FIFO entry's internal flag bit. At
the head, the write controller sends each as a mark-only request to its
strip's gap (``{g}_wr_mark`` high with
``{g}_wr_valid`` low), which the top takes at once and which sets its done
mark directly.

Core reset alone
----------------

``crst{k}_n`` resets partition k's core side, and through the handshake its
exchange side: its FIFOs, walker, pending queue and the reads in flight are
flushed, and a read that returns after the reset is ignored. ``sb_crst``,
the synchronized core reset in ``xclk``, tells the top, which holds v_k at 0,
p_k at the start row, and the marks of the two sides that core k writes at
start row - 1 while it is high. Writes already taken by the top (held
entries) are completed. The neighbors' writers wait until core k posts a
position again, and their reads of core k's strips wait until core k writes
those rows again.

Fabric reset alone
------------------

``frst_n`` resets the AHB-Lite registers, the read copies of the status
snapshot and the fabric side of the apply and snapshot handshakes. The
geometry shadow keeps what was last applied, because the apply handshake
cannot capture from a reset (see Register block).

Register block
==============

The AHB-Lite slave runs on ``fclk`` in the west channel. Software writes the
geometry (frame height, tile width, start row, core enables) into fabric
registers and sets the apply bit to copy it into the ``xclk`` shadow that the
exchange uses. Status and stall counters are read through a snapshot. Both
crossings use a 4-phase request and acknowledge, each level through a 2-flop
synchronizer. These two handshakes are the only paths from ``fclk`` into the
exchange logic.

An apply first copies the geometry into a transfer register on ``fclk``, which
``frst_n`` leaves alone. The shadow on ``xclk`` is loaded from it when the
``xclk`` side sees the request high and its own acknowledge low, so a
capture can never come from a reset value. The snapshot captures every
status field and counter in one ``xclk`` cycle into held registers, and the
fabric side takes them into its read registers once it sees the acknowledge.

The shadow's start row sets the positions and done marks at each reset. The
core enables decide at once which neighbors the scoreboard considers, the tile width
checks released columns, and the frame height is for software only. The
register map, with fields, reset values and access, is given in the
interface specification (Register map).

Floorplan
=========

The die is about 452 × 150 µm, a 3:1 rectangle. The partitions stand as
full-height columns in core order from west to east, and a bank group fills
each gap between two of them. Writes enter from the north, reads leave to the south,
and the AHB-Lite slave sits on the west edge.

Partition size
--------------

A partition's area is derived from its cells, counting every flop as an SDFHx1
(the scan swap comes after the floorplan) and including the clock gates. The
estimate is about 3,135 µm² of cells, from the planned 24,000 cells, to be
replaced by the first synthesis figure. At 58% utilization that needs
3,135 / 0.58 = 5,405 µm². A column of 144 µm height then needs
5,405 / 144 = 37.5 µm, so a partition is 38 × 144 µm (5,472 µm², 57.3%).

Gaps
----

Each gap holds the six SRAMs of one edge. ``fakeram_256x128`` is 16.72 µm
wide and 84 µm high upright. Bank i of side ``w`` and bank i of side ``e``
form a pair. One is placed R90 and the other R270, so their pin edges look at
each other across a 12 µm pin channel. Turned, an SRAM is 84 µm wide and 16.72 µm
high, so:

* a pair is 16.72 + 12 + 16.72 = 45.44 µm high,
* three pairs are 3 × 45.44 = 136.32 µm high, which leaves 144 - 136.32 =
  7.68 µm, split into two spaces of 3.84 µm between the pairs,
* the gap is 6 + 84 + 6 = 96 µm wide, 84 µm of SRAM column between two side
  channels of 6 µm.

The pin channel holds the two banks' arbiters, held entries, request muxes
and the buffers their inputs need. Each side's 3:1 return mux is placed in the
side channel beside its reader, together with the side's done marks. The
scoreboard slice that computes a writer's limit sits next to that writer's
``sb_`` pins, in the side channel to its west (the west channel for P0). No
plain channel is wider than 12 µm.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Size (µm)
     - Contents
   * - west channel
     - 10 × 150
     - AHB-Lite slave, snapshot and transfer registers, ``fclk`` tree, AHB
       port buffers
   * - P0 to P3
     - 38 × 144 each
     - ``rxb_port``, full-height columns
   * - gaps G0 to G2
     - 96 × 144 each
     - bank group of edge e: three facing SRAM pairs, two side channels
   * - north and south strips
     - full width × 3
     - buffers for the core ports, the clock and reset inputs
   * - east strip
     - 2 × 150
     - tie cells of P3's unused east interface

The width is 10 + 4 × 38 + 3 × 96 + 2 = 452 µm and the height
3 + 144 + 3 = 150 µm.

The floorplan script finds the partition pins by query. It puts ``wr_*`` and
``cclk`` along the north edge over the write FIFO, ``rq_*``, ``rd_*`` and the
scan ports along the south edge, ``wb_*`` and ``sb_*`` along the west edge,
and ``eb_*`` along the east edge, each level with the channel it serves. The
top ties off P0's west and P3's east bank interfaces. Routing uses M1 to M5
inside the partitions and M1 to M7 at the top.

Fallback
--------

The first floorplan run must show that M5 reaches the turned SRAMs' M4 pins,
and that M6 joins their supply stripes, which run vertically once turned.
Should either fail, the SRAMs are placed upright in a single row per gap, and
the die grows to about 500 × 167 µm. At the same cell area, a partition
height of 161 µm gives 5,405 / 161 = 33.6, so partitions of 34 × 161 µm.
The gaps then get (501 - 10 - 4 × 34 - 2) / 3 = 117.7 µm each. Six upright
SRAMs take 6 × 16.72 = 100.32 µm of that, and the arbiters use the 77 µm of
gap height above or below the row. The run record states which outline was
taken and why.

Clocking
========

``xclk`` enters on the north edge above G1. The top builds one balanced tree
to every gap and every partition's ``xclk`` pin, and drives each partition
pin early by the partition's own insertion, so that the registers of both
levels see one mean arrival.

The SRAM clock pins are tapped from the register tree so that they see the
clock about 30 ps earlier at FF (about 55 ps at SS). Without that offset the
2,484 SRAM inputs would each need about two hold buffers, twice what the top's
hold-buffer budget allows. The offset is intended, and the skew reports list
it separately from the register skew.

Each ``cclk{k}`` enters on the north edge above partition k and reaches no
register of the top. At the top, the partition's ``cclk`` insertion therefore
does not cancel against the port budgets, and it falls inside what is left
of the cycle for the clock-to-output of ``rd{k}_*``, ``wr{k}_ready`` and
``rq{k}_ready``:
909 - 455 - 27 = 427 ps (period, output budget, setup uncertainty). The
partition's ``cclk`` tree, counted from the top's port, is budgeted at
250 ps, which leaves 177 ps for the flop, the path to the pin and the strip
buffer. Every core-side output comes straight from a flop for that reason.

``fclk`` is built in the west channel. Crossings between clocks are bounded,
not cut: a path between two asynchronous clocks is held to 842 ps, one period
of the faster clock, with no hold check, and the bits of each Gray pointer
arrive within 420 ps of each other.

Partition port budgets
----------------------

The top's port budgets count from the mean clock arrival. Inputs have 410 ps
outside on ``wr*`` and 365 ps on ``rq*`` and ``rd{k}_ready``, and outputs 455
ps on ``rd*``, ``wr{k}_ready`` and ``rq{k}_ready``. Between a top port and the
partition pin the top adds only a port buffer in the 3 µm strip and its
wire, which is allowed 20 ps. The partition's core-side budgets, counted from
its own mean clock arrival, are therefore:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Derivation
   * - ``wr_valid``, ``wr_data``, ``wr_tag`` in
     - 430 ps
     - 410 + 20
   * - ``rq_valid``, ``rq_rect``, ``rd_ready`` in
     - 385 ps
     - 365 + 20
   * - ``rd_valid``, ``rd_data``, ``rd_last``, ``wr_ready``, ``rq_ready``
       out
     - 725 ps
     - 455 + 20 + 250

The output budget also carries the 250 ps ``cclk`` tree, because at the top
the partition's insertion adds to the clock-to-output (see above). For hold,
the top's minimum input delay of 0 ps reaches the partition's registers
ahead of their clock. The partition's minimum input delay on these ports is
therefore the strip's shortest delay (about 10 ps) less the partition's ``cclk``
insertion at that corner, taken from its built tree, and the partition adds
the hold delay itself.

The partition's ``xclk`` ports (``wb_``, ``eb_``, ``sb_``) are flop to flop
with the top. Every output comes straight from a flop and every input is
captured in a flop, so each interface splits the 842 ps cycle between the
top (outside) and the partition. The partition keeps the rest less the
25 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 10 52

   * - Interface
     - Dir
     - Outside
     - Budget
     - Reason for the split
   * - bank request (``{g}_wr_*`` except ready, ``{g}_rd_valid``,
       ``{g}_rd_bank``, ``{g}_rd_row``)
     - out
     - 65%
     - 547 ps
     - The top needs most of the cycle: the wire across the side channel to
       the pin channel, the grant, the request muxes, the buffers to 138
       SRAM inputs, and the SRAM's setup against its early clock. The
       partition drives the pin from its request register.
   * - read data (``{g}_rd_data``)
     - in
     - 60%
     - 505 ps
     - The SRAM's clock-to-output and the 3:1 return mux take the top's
       share. The partition captures at the pin.
   * - write ready (``{g}_wr_ready``)
     - in
     - 30%
     - 253 ps
     - A flop in the pin channel and its wire. In the partition the ready
       decides whether the request register takes the next entry, which
       fans out to 150 flops and pops the wr FIFO.
   * - done marks (``{g}_done_recon``, ``{g}_done_filt``)
     - in
     - 50%
     - 421 ps
     - A flop on each side and only wire between them.
   * - scoreboard out (``sb_pos_*``, ``sb_stall``, ``sb_crst``,
       ``sb_err_*``, ``sb_status``)
     - out
     - 60%
     - 505 ps
     - The positions travel to the neighbors' scoreboard slices, up to one
       partition and one gap away. The partition drives from flops.
   * - scoreboard in (``sb_lim_*``, ``sb_nbr_*``)
     - in
     - 40%
     - 337 ps
     - The registered limit has a short wire to the pins. In the partition
       it meets the head's signed compare, which gates the FIFO pop and the
       request register.
   * - ``xrst_n``
     - in
     - 50%
     - 421 ps
     - The last stage of the top's reset pipeline to ``x_closing``.

``sb_nbr_west`` and ``sb_nbr_east`` are tied at the top and meet their
budget with no logic. ``crst_n`` enters the partition's synchronizer with the
top's strip buffer only and is given half the ``cclk`` period outside
(455 ps). In ``shift`` the scan ports are given half the 10 ns period outside.

Power
=====

In a partition the supply runs on M1 and M2 rails and M5 straps, and the
partition's supply pins are on M5. Over the whole die the top adds M6 and M7
straps, which connect down to the partitions' M5 pins and to the M4 stripes of
the SRAMs, and its feed points follow a realistic bump pitch. Each SRAM is counted at 2 mW, so the 18 SRAMs draw
36 mW. The SRAM model has a typical corner only, so every power and IR figure
that includes it is an estimate. The 3% static drop of each rail is shared
out between the levels because their drops add: 0.5% is allowed in a partition
and 2.5% at the top.

Scan
====

The scan swap to SDFHx1 follows the floorplan, and the chains are stitched by
location once a first global placement exists. Each partition has four chains and the top
three.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Chain
     - Top scan port
     - Clock tree
   * - partition k, chains 0 and 1
     - ``scan_in[4k]``, ``scan_in[4k+1]``
     - ``xclk``
   * - partition k, chains 2 and 3
     - ``scan_in[4k+2]``, ``scan_in[4k+3]``
     - ``cclk{k}``
   * - top, chains 16 and 17
     - ``scan_in[16]``, ``scan_in[17]``
     - ``xclk``
   * - top, chain 18
     - ``scan_in[18]``
     - ``fclk``

A chain stays within one clock tree. Where a chain must cross trees, it does
so through a lock-up latch, because the trees' insertion delays differ by up
to 250 ps. A synchronizer's first stage is never the last flop of a chain, and
the SRAMs stay off the chains. Every clock gate is an ICGx1 inside a wrapper
whose test enable is driven by ``scan_en``. Chain lengths follow each tree's flop count, so the ``xclk``
and ``cclk`` pairs of a partition can differ.

Threshold voltages
==================

Flops and clock buffers are LVT, and logic is LVT or RVT. SLVT goes only where
a path cannot close without it, and never on more than 28% of a level's cells.

Targets
=======

All timing is signed off at SS, 0.63 V, 100 °C with 5% OCV, and hold also at
FF, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - setup uncertainty
     - 3% of the period: 25.3 ps ``xclk``, 27.3 ps ``cclk``, 75 ps ``fclk``,
       300 ps ``shift``
   * - hold uncertainty
     - 10 ps
   * - ``xclk`` and core clocks
     - skew 100 ps, insertion 600 ps, flat across both levels
   * - ``fclk``
     - skew 80 ps, insertion 350 ps
   * - partition ``cclk`` tree
     - insertion 250 ps from the top's port
   * - SRAM clock offset
     - about 30 ps early at FF, reported apart from the skew
   * - hold buffers
     - under 8% of standard-cell area per partition, under 10% at the top
   * - SLVT
     - at most 28% of cells per level
   * - Gray-bus skew
     - 420 ps bit to bit on every Gray pointer
   * - static IR drop
     - 3% per rail: 0.5% partition, 2.5% top, 2 mW per SRAM
   * - partition utilization
     - 58% after the scan swap
   * - read latency
     - 22 core cycles, request accepted to first ``rd_valid``, uncontended
   * - read round trip
     - 7 X from the request register to the input register
   * - throughput
     - 1,000 write words and 1,000 read words per 1,000 core cycles on the
       weakest port, with neighbors within three rows

Model-checking results
======================

The results of the protocol models are recorded here once the models have
run.

RTL freeze
==========

The commit and the die outline at RTL freeze are recorded here at that point.
