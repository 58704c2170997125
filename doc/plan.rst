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

The block is built in ASAP7 in two speed grades from the same RTL: the base
grade for an exchange clock of 1,188 MHz and the fast grade for 1,306.8 MHz
(see Speed grades). It has two levels.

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

The periods in the table, and the figures derived from them in the sections
below, are those of the base grade. The fast grade's periods and the figures
that follow them are given in Speed grades.

Parameter
---------

``FIFO_DEPTH`` (N) of ``rxb_port`` sets the depth of all three FIFOs. It is
12, and 8 to 12 are legal. Of the legal depths, 12 comes nearest to the cell
estimate of the partition and gives the rd FIFO the most room against the
pointer round trip (run r01). Each FIFO pointer is a 5-bit reflected Gray code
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
to 0, so the partition's ``wr_data`` and ``rd_data`` are 120 bits wide. The
top ignores bits 127 to 120 of ``wr{k}_data``, drives bits 127 to 120 of
``rd{k}_data`` low, and writes them as zero into the SRAMs.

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
beyond the plane (64 or more for luma, 32 or more for chroma), when the
neighbor does not exist, or for an offset past the strip (below). Each case
sets the core's request-error flag.

The aligner moves the requested first column to lane 0 and fills lanes past
the strip with zeros:

* Luma: output lane j is input lane j+O if j+O < 12, else 0.
* Chroma: for j = 0 to 5, output lane j is input lane j+O if j+O < 6, else 0,
  and output lane 6+j is input lane 6+j+O if j+O < 6, else 0.

An offset of 12 or more for luma, or 6 or more for chroma, is past the strip.
Its words are not read and return as zero words.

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
       row. It holds the rectangle that it walks and up to two more, so the
       request path takes ``FIFO_DEPTH`` + 3 rectangles before ``rq_ready``
       falls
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
sits inside the FIFO's refill loop, it must stay at the 4 X shown here for the
FIFO to sustain one word per core cycle. A word that is not read (absent
neighbor, row past the plane, or an offset past the strip) travels the same
stages without a gap request and is not held on a mark. The walker also holds
a word that the read-after-write rule below does not yet allow, and every word
after it.

The uncontended latency, from the accepting edge C0 to the first
``rd_valid``, is at most 8 X + 4 C = 6.73 ns + 3.64 ns = 10.4 ns, or 11.4
core cycles, and at least 7 X + 3 C (9.5 core cycles). The bound is 22 core
cycles. From the request register to the input register a read takes exactly 2
X (X0 to X2), against a bound of 7 X. The latency run
of the testbench measures the first figure and the flow's round-trip script
the second. Both are budgets until those runs report.

Write
-----

The wr FIFO entry (the tag and data bits 119 to 0) and its
pointer are registered at C0. After the pointer synchronizer the write
controller pops the FIFO head into its head register and decodes it there:

* A data word waits there until the scoreboard allows its row. It then moves
  into its gap's request register when that register is empty or is being
  taken in the same cycle.
* A position word moves into the pending queue (see Position release).
* A bad word, or a data word for a strip with no neighbor, is dropped at
  once and ``sb_err_tag`` is pulsed. It is never counted as a stall.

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
     - p_k = start row, c_k = 0, v_k = 0, for every k. The start row is
       either the one applied before the reset or 0, because the same reset
       returns the shadow to its reset geometry
   * - core k's reset (``sb_crst`` of partition k high)
     - v_k = 0, p_k = start row
   * - position released by partition k
     - p_k = row, c_k = column, v_k = 1

Core k may write row R when, for each enabled neighbor n (k-1 and k+1 where
present), v_n = 1 and signed7(R - (p_n + 3)) <= 0. A disabled neighbor
holds nobody back, and a writer with no enabled neighbor has no limit. A slot
is therefore reused only after both neighbors have passed its row, and after
any reset the enabled neighbors' writers wait, whatever their row, until
that core posts a position again. An exchange reset clears every valid bit,
because the cores go on from wherever they were, and a position at the start
row would compare through the 7-bit wrap with a writer 64 or more rows
further on.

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
       the head register of partition k's write controller holds a data
       word waiting on the scoreboard (``sb_stall`` high).

Position release
----------------

A position word must not reach the scoreboard before the core has received
every rectangle that it requested earlier, or a neighbor could overwrite the
rows that those reads still need. Issue alone is not enough: words that have
left the SRAM but not yet reached the core are lost by an exchange reset, and
the core could then not read them again. The core side counts accepted read
requests in ``rq_count`` (8 bits). When a position word is accepted, it is
stamped with ``rq_count``: the FIFO entry carries the stamp in data bits 15 to
8 and the column in bits 4 to 0, and its other data bits are zero.

The core side also counts, in ``delivered`` (8 bits), the rectangles whose
``rd_last`` the core has taken. Both counts restart whenever the ports close,
together with the FIFOs. The count passes to the exchange side in Gray code
through a 2-flop synchronizer. A position word in the head register moves in
one cycle into a 2-entry pending queue, which frees the head register, so the
data words behind it go on. When the queue is full, the position word stays at
the head. The entry at the front of the queue goes out on ``sb_pos_valid``,
``sb_pos_row`` and ``sb_pos_col`` (a registered one-cycle pulse) once
(``delivered`` - stamp) mod 256 < 128, that is once every rectangle accepted
before it has been delivered.

The comparison is modulo 256, so it holds only while fewer than 128 rectangles
are accepted after a position word before it reaches the pending queue. The
core side therefore keeps the stamps of the words in its wr FIFO, as far as
its synchronized read pointer shows them, and holds ``rq_ready`` low once any
position word among them has 126 or 127 rectangles (which one is free)
accepted after it. Once in the queue a position word is compared in every
cycle, and ``delivered`` never passes it by more than a few counts before it
goes out.

Read-after-write hold
=====================

The scoreboard limits writers only, so a reader also needs to know what has
been written. For each side the top keeps two done marks (7-bit rows),
``done_recon`` and ``done_filt``, each holding the row of the last completion
word of that kind to reach the SRAM, and a valid bit for each. A core that
writes an older row again therefore moves the mark back. The
reading partition receives the marks of the sides it reads on
``{g}_done_recon`` and ``{g}_done_filt`` and the valid bits on
``{g}_done_valid`` (bit 0 reconstructed, bit 1 loop-filtered), registered at
both ends. A word of row R and kind K leaves the walker only when the valid
bit of kind K is set and signed7(done_K - R) >= 0. Until then the walker
stops at that word, and the words after it wait too. Zero words are not held.

A mark follows the SRAM write of the completion word, not its acceptance.
Earlier words of the same side may still wait in held entries at that point,
so the top keeps the new mark pending (one per kind) and applies it in the
first cycle that ends with all three of the side's held entries empty.

The hold works only if the core writes each completion word after all other
words of its kind, row and strip.

The applied marks and their valid bits describe what the SRAMs hold, so an
exchange reset, which keeps the SRAM contents, keeps them too. It drops only
the pending marks, together with the held writes that they wait for. The
valid bits of the two sides that core k writes are cleared by core k's reset
(``sb_crst`` of partition k), for as long as it lasts, and at power-up, when
the core resets are asserted with ``xrst_n``. A valid bit is set when the
first completion word of its kind after that reset is applied. While a valid
bit is clear the mark's row means nothing, so no row of that side reads as
written, whatever its distance from the start row. Partition 0's ``wb_done_valid`` and partition 3's
``eb_done_valid`` are tied low, which holds nothing, because the words of an
absent neighbor are zero words.

Resets
======

Every reset is active low and synchronous, and is synchronized in its own
domain. ``frst_n`` passes a 2-flop synchronizer in ``fclk``. Each
``crst{k}_n`` goes raw to partition k, which synchronizes it into ``cclk``
with two flops. Every clock must run during any reset, including the clock of
a core that is not used, because a partition closes and reopens its ports by
a handshake between its two clocks.

Exchange reset request
----------------------

At the top, ``xrst_n`` passes a 2-flop synchronizer and two more ``xclk``
stages. The top's reset sequencer turns the result into a sticky reset
request. The request is set whenever the pipelined reset is asserted, and it
is held until every partition reports ``sb_xreset``, which means that its
exchange side is in reset after its core side has closed its ports. The
partitions' ``xrst_n`` is the inverted request, registered once for all four.

The top's own exchange logic (scoreboard, bank sides with their arbiters,
held entries and marks, and the exchange registers) is reset by the request
and all four acknowledgements together, also through a register. The top
therefore goes into reset only after every port has closed, and it leaves
reset first, on the edge at which the partitions' ``xrst_n`` rises. The
partitions' exchange sides follow later, and their ports open after that.

Because the request is held, an ``xrst_n`` pulse of a single ``xclk`` cycle
still resets every partition and the top. Because all flops of the top reset
synchronously, its reset can last as little as one ``xclk`` cycle.

Close and acknowledge
---------------------

Each partition's reset controller keeps every port from accepting a transfer
while the logic that would take it is in reset. It uses a handshake rather
than a fixed delay, because a stretched core clock would break any fixed
delay.

On the exchange side, ``x_closing`` is set by ``!xrst_n`` and held until the
core side's exchange-seen flag, which the synchronized ``x_closing`` sets,
has come back through a 2-flop synchronizer. An ``xrst_n`` pulse of one or
two ``xclk`` cycles, which the top gives when every partition already
acknowledges, could otherwise slip past the core side's synchronizer, and the
ports would reopen without ``rd_restart``. The core side has three states:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Ports and outputs
     - Leaves when
   * - CLOSED
     - ``wr_ready``, ``rq_ready`` and ``rd_valid`` low, ``c_closed`` = 1.
       Once the exchange side is seen in reset, the core-side FIFO pointers
       are flushed.
     - the pointers have been flushed, and the synchronized core reset and
       the synchronized ``x_closing`` are both deasserted, to WAIT
   * - WAIT
     - ports still closed, ``c_closed`` = 0
     - synchronized ``x_running`` high, to OPEN
   * - OPEN
     - ports in normal operation. In the first cycle of OPEN after a close
       that saw the synchronized ``x_closing``, ``rd_restart`` is high.
       ``wr_ready`` and ``rq_ready`` rise at the earliest one cycle after
       the first cycle of OPEN, so the core can withdraw or change an
       offered transfer once it sees ``rd_restart``
     - the synchronized core reset or the synchronized ``x_closing`` is
       asserted, to CLOSED

The core side enters CLOSED from any state. ``x_reset``, the synchronized
``c_closed``, resets the partition's exchange side: the walker, write
controller, aligner, exchange-side FIFO pointers, pending queue and
read-return tracking. ``x_running`` is ``!x_reset`` registered, and
``sb_xreset`` is ``x_reset`` registered. The exchange side thus goes into
reset after the core side's ports are closed, and comes out of it before they
open again. A partition held in its core reset acknowledges an exchange reset
on its own.

The core side trusts a low synchronized ``x_running`` only after 16 core
cycles in CLOSED outside its own core reset. That is longer than the round
trip of ``c_closed`` to the exchange side and of ``x_running`` back, so a
``x_running`` that is stale from before the close cannot flush the pointers
under a running exchange side. The 16 cycles are counted by a shift register,
which needs no reset of its own but is cleared only by the core reset or an
open port. The core resets must therefore be asserted at power-up together
with ``xrst_n``.

Exchange reset alone
--------------------

``xrst_n`` resets the whole exchange domain in the order given above. Each
partition closes its ports and resets its exchange side, and then the top's
exchange logic resets: positions, limits, held entries, pending marks, stall
counters, sticky errors and the geometry shadow go to their reset values, and
every position-valid bit is cleared. Every word and request in flight in the
exchange is discarded: a write not yet in an SRAM is lost, and a rectangle
not fully returned returns no more words. No port accepts a transfer while
the top is in reset. The SRAM contents and the applied done marks are kept.
The shadow returns to its reset geometry (height 68, width 30, start row 0,
all cores enabled). An apply whose request reaches the exchange while the
top is in reset waits, and loads the shadow in the first cycle after the
top's reset has ended, so the applied geometry is then in effect. An apply
whose load came before the top's reset is not loaded again, and the reset
geometry stays in effect.

The cores are not reset and go on from where they were. The exchange replays
nothing for them, because only the core knows which of its requests and words
were lost. When its ports open again, each partition raises ``rd_restart``
for one core cycle. The core then does the following, in this order:

1. It posts again the last position that it had posted before its oldest
   rectangle whose ``rd_last`` it has not seen, or its last position if
   every rectangle is complete. Its neighbors' writers wait until it does.
2. It reissues every rectangle whose ``rd_last`` it has not seen, in the
   order of its first requests, each after the position that preceded it.
3. For each strip and kind it writes again every row after the applied done
   mark (MARKS_k in the register block), or every row of its ring if the
   mark is not valid. Software reads the marks through a status snapshot
   after the reset and passes them to the core.

Step 1 is safe because a position is released only after every rectangle
accepted before it has been delivered (see Position release). No position past
the oldest incomplete rectangle reached the scoreboard, so the rows that the
reissued rectangles read were not overwritten. The kept marks hold reads of
the rows that step 3 writes again until their completion words reach the SRAM,
so a reissued rectangle never returns a lost word as valid data. Software may
take the snapshot at any time after it has asserted ``xrst_n``. Applied marks
only move forward with SRAM writes while the core writes its rows in order,
and the reset drops none of them, so a snapshot taken before the top has reset
shows marks that are at most older than the final ones, and the core then
writes a few rows more than it needs to.

Core reset alone
----------------

``crst{k}_n`` resets partition k's core side, and through the handshake its
exchange side: its FIFOs, walker, pending queue and the reads in flight are
flushed, and a read that returns after the reset is ignored. ``sb_crst``,
the synchronized core reset in ``xclk``, tells the top, which holds v_k at 0,
p_k at the start row, and the valid bits of the marks of the two sides that
core k writes at 0 while it is high. Writes already taken by the top (held
entries) are completed. The neighbors' writers wait until core k posts a
position again, and their reads of core k's strips wait until core k writes
a completion word of that kind again.

Fabric reset alone
------------------

``frst_n`` resets the AHB-Lite registers, the read copies of the status
snapshot and the fabric side of the apply and snapshot handshakes. The
apply's transfer register and the SNAP clear bits keep their values. The
geometry shadow keeps what was last applied, because the apply handshake
cannot capture from a reset, and a snapshot cut by the reset clears all of
the stall counters and errors or none (see Register block). The AHB-Lite
slave takes a transfer from the first ``fclk`` cycle after ``frst_n`` rises
(see AHB-Lite slave in the interface specification).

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
The SNAP clear bits are loaded with each snapshot request, and no reset
touches them, so the ``xclk`` side can read them without a synchronizer. No
synchronizer or acknowledge on the ``xclk`` side takes the exchange reset, so
the fabric sees each acknowledge rise and fall exactly once. The held
registers load once per request, in the cycle in which the synchronized
request is new. The apply's acknowledge does not rise while the top is in
reset, because the reset would clear the load, so the shadow loads exactly
once per request, in the first cycle in which the synchronized request is
new and the top is out of reset.

The shadow's start row sets the positions at each reset. The core enables
decide at once which neighbors the scoreboard considers, the tile width checks
released columns, and the frame height is for software only. The register map,
with fields, reset values and access, is given in the interface specification
(Register map).

Floorplan
=========

The die is 548.694 × 182.898 µm, a 3:1 rectangle. The partitions stand as
full-height columns in core order from west to east, and a bank group fills
each gap between two of them. Writes enter from the north, reads leave to the
south, and the AHB-Lite slave sits on the west edge.

Gaps
----

Each gap holds the six SRAMs of one edge. ``fakeram_256x128`` is 16.72 µm
wide and 84 µm high, with its pins on one long edge. Bank i of side ``w`` and
bank i of side ``e`` form a pair. Both stand upright, side ``e`` mirrored
(MY, pins east) and side ``w`` as drawn (R0, pins west), so their pin edges
look at each other across a 12 µm pin channel. The three pairs of an edge
stand back to back in one row across the middle of the die's height, and the
gap is therefore

  2 × 6 + 3 × (2 × 16.72 + 12) = 148.32 µm

wide: three pairs with their pin channels between two side channels of 6 µm.
The SRAM row runs from y = 49.44 to 133.44 µm.

The planned arrangement turned each pair R90 and R270 to stack the three pairs
in the gap's height. Turned, no SRAM signal pin could be reached by the router
(run r03), so the SRAMs stand upright. Their M4 supply stripes then run east
to west like M6, and each SRAM gets M5 straps that join M4 to M6 (run r04).

The pin channel holds the two banks' arbiters, held entries, request muxes
and the buffers their inputs need. Each side's 3:1 return mux is placed in the
side channel beside its reader, together with the side's done marks. The
scoreboard slice that computes a writer's limit sits next to that writer's
``sb_`` pins, in the side channel to its west (the west channel for P0). No
plain channel is wider than 12 µm.

Partition size
--------------

A partition's area is derived from its cells, counting every flop as an SDFHx1
(the scan swap comes after the floorplan) and including the clock gates. At
``FIFO_DEPTH`` 12 that is 2,220.3 µm² (run r01), and at 58% utilization the
partition needs A = 2,220.3 / 0.58 = 3,828.1 µm² of core. Its height follows
from the die outline below, and its width is A divided by that height.

Die outline
-----------

The outline is derived so that the die is exactly three times as wide as it
is high. With the partition core height h, a margin m = 0.54 µm around each
partition core, and north and south strips of S = 3.024 µm, the die height is
h + 2m + 2S. The die width is the west channel (10.032 µm), four partitions of
A / h + 2m, three gaps of 148.32 µm and the east strip (about 2 µm). Setting
the width to three times the height gives h = 175.69 µm, which is rounded up
to 651 rows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - partition core
     - 21.816 × 175.77 µm (3,828.1 / 175.77 = 21.78 µm, rounded up to
       sites), 57.9% utilization
   * - partition die
     - 22.896 × 176.85 µm
   * - die height
     - 176.85 + 2 × 3.024 = 182.898 µm
   * - die width
     - 3 × 182.898 = 548.694 µm
   * - die area
     - 548.694 × 182.898 = 100,356 µm²

The west edges of P0 to P3 lie at x = 10.032, 181.248, 352.464 and
523.680 µm, and the east strip takes the remaining 2.118 µm. The die area,
100,356 µm², is a target of the block (see Targets). Because the SRAM row is
only 84 µm high, the 3:1 outline leaves about 40,000 µm² of the gaps above
and below it empty (run r04).

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Region
     - Size (µm)
     - Contents
   * - west channel
     - 10.032 × 182.898
     - AHB-Lite slave with its read data mux, snapshot and transfer
       registers, ``fclk`` tree, AHB port buffers, all in one exclusive
       fence
   * - P0 to P3
     - 22.896 × 176.85 each
     - ``rxb_port``, full-height columns
   * - gaps G0 to G2
     - 148.32 × 176.85 each
     - bank group of edge e: one row of three facing SRAM pairs, two side
       channels
   * - north and south strips
     - full width × 3.024
     - buffers for the core ports, the clock and reset inputs
   * - east strip
     - 2.118 × 182.898
     - tie cells of P3's unused east interface

The floorplan script finds the partition pins by query. It puts ``wr_*`` and
``cclk`` along the north edge over the write FIFO, ``rq_*``, ``rd_*`` and the
scan ports along the south edge, ``wb_*`` and ``sb_*`` along the west edge,
and ``eb_*`` along the east edge, each level with the channel it serves. The
top ties off P0's west and P3's east bank interfaces. Routing uses M1 to M5
inside the partitions and M1 to M7 at the top.

The fabric fence holds every ``fclk`` register and clock gate, and every
cell whose outputs reach only fenced cells or the west edge's AHB-Lite
ports. The fence is exclusive, so a cell left out of it can stand no nearer
than the side channel east of P0. Every wire between the west channel and
G0 crosses P0 on M6 alone, since the partition holds M1 to M5. The read
data mux, which drives only ``hrdata``, is fenced for that reason. Outside
the fence its inputs and outputs crossed P0 as well, and 1,016 nets joined
the two sides of P0 after placement, against 656 with the mux fenced
(run r17).

Clocking
========

``xclk`` enters on the north edge above G1. The top builds one balanced tree
to every gap and every partition's ``xclk`` pin, and drives each partition
pin early by the partition's own insertion, so that the registers of both
levels see one mean arrival.

The builder balances the four partition pins only within its skew bound,
and can leave one of them early on a short wire from its branch: in run
r27 partition 2 came 27 ps ahead of the others at both corners, and its
paths into the top's arbiters took about 580 more hold buffers. After the
build, a partition pin that is more than 8 ps earlier at FF than the
median of the four gets a buffer of its own beside the pin, fed from the
tree net that brings it closest to that median. Each candidate net is
connected and timed in turn, with the error at FF, where hold binds,
weighed three times that at SS. The median stands for the arrival that the
builder aimed at, and one stray pin does not move it, while the latest pin
would draw the others late and, at the fast grade, the register mean of
both levels with them. A chain of buffers would not serve, because the imbalance is
wire, whose delay changes little between the corners, while a buffer's
doubles from FF to SS.

The SRAM clock pins are tapped from the register tree so that they see the
clock about 30 ps earlier at FF (about 55 ps at SS). Without that offset the
2,484 SRAM inputs would each need about two hold buffers, twice what the top's
hold-buffer budget allows. The offset is intended, and the skew reports list
it separately from the register skew. The fast grade hangs the SRAM clock
pins further ahead (see Speed grades).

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

The top's port budgets on the core side count from the ``cclk{k}`` edge at
its own port, because ``cclk{k}`` reaches no register of the top. Inputs have
410 ps outside on ``wr*`` and 365 ps on ``rq*``, ``rd{k}_ready`` and
``crst{k}_n``, and outputs 455 ps on ``rd*``, ``wr{k}_ready`` and
``rq{k}_ready``. Between a top port and the partition pin the top adds only a
port buffer in the 3 µm strip and its wire, which is allowed 20 ps.

The top gives the partition's core-side inputs data that may change at the
``cclk`` edge at its own port. The partition's ``cclk`` tree therefore lies
inside the hold window of these inputs, and the partition covers it. Its
core-side inputs are timed against its ``cclk`` pin, with no reference to the
tree, so hold sees the real insertion at every corner. Timed against the
mean arrival instead, they would need a minimum input delay of -250 ps, which
no buffering closed inside the setup window. The core-side outputs carry the
250 ps tree in their budget, because at the top the partition's insertion
adds to the clock-to-output (see Clocking), and they are timed against the
mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 36 16 14 34

   * - Ports
     - Reference
     - Min, max (ps)
     - Derivation
   * - ``wr_valid``, ``wr_data``, ``wr_tag`` in
     - ``cclk`` pin
     - 0, 430
     - 410 + 20
   * - ``rq_valid``, ``rq_rect``, ``rd_ready``, ``crst_n`` in
     - ``cclk`` pin
     - 0, 385
     - 365 + 20
   * - ``rd_valid``, ``rd_data``, ``rd_last``, ``wr_ready``, ``rq_ready``
       out
     - mean arrival
     - 0, 725
     - 455 + 20 + 250

``crst_n`` is asynchronous to ``cclk``. Its path to the first synchronizer
stage is also bounded by one ``cclk`` period, and its hold check is dropped.

The partition's ``xclk`` ports (``wb_``, ``eb_``, ``sb_``) are flop to flop
with the top, on an ``xclk`` tree balanced across both levels and timed
against the mean arrival. Every output comes straight from a flop and every
input is captured in a flop, so each interface splits the 841.75 ps cycle
between the top (outside) and the partition, which keeps the rest less the
25 ps setup uncertainty. Inputs from the top's flops have a minimum delay of
25 ps, the fastest clock-to-output at FF, and outputs a minimum of 0.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 10 48

   * - Interface
     - Dir
     - Outside (ps)
     - Partition (ps)
     - Reason for the split
   * - bank request (``{g}_wr_*`` except ready, ``{g}_rd_valid``,
       ``{g}_rd_bank``, ``{g}_rd_row``)
     - out
     - 600
     - 216.5
     - The top needs most of the cycle: the wire across the side channel to
       the pin channel, the grant, the request muxes, the buffers to 138
       SRAM inputs, and the SRAM's setup against its early clock. The
       partition drives the pin from its request register.
   * - read data (``{g}_rd_data``)
     - in
     - 550
     - 266.5
     - The SRAM's clock-to-output (218 ps typical, with 10% added) and the
       3:1 return mux take the top's share. The partition captures at the
       pin.
   * - write ready, done marks and their valid bits (``{g}_wr_ready``,
       ``{g}_done_recon``, ``{g}_done_filt``, ``{g}_done_valid``)
     - in
     - 300
     - 516.5
     - A flop in the top and its wire. In the partition the ready decides
       whether the request register takes the next entry, which fans out to
       150 flops and pops the wr FIFO, and the marks meet the walker's
       signed compare.
   * - scoreboard out (``sb_pos_*``, ``sb_stall``, ``sb_crst``,
       ``sb_xreset``, ``sb_err_*``, ``sb_status``)
     - out
     - 400
     - 416.5
     - The positions travel to the neighbors' scoreboard slices, up to one
       partition and one gap away. The partition drives from flops.
   * - scoreboard in (``sb_lim_*``, ``sb_nbr_*``)
     - in
     - 400
     - 416.5
     - The registered limit has a short wire to the pins. In the partition
       it meets the head's signed compare, which gates the FIFO pop and the
       request register.
   * - ``xrst_n``
     - in
     - 400
     - 416.5
     - The register of the top's reset sequencer to ``x_closing``.

``sb_nbr_west`` and ``sb_nbr_east`` are tied at the top and meet their
budget with no logic. The scan ports are given 400 ps outside at the top in
``func`` and 3,000 ps in ``shift``. In the partition, ``scan_in`` has 420 ps
(3,020 ps in ``shift``) with a minimum of 0, the ``cclk`` chains' inputs
against the pin like the other core-side inputs, and ``scan_out`` has 420 ps
on the ``xclk`` chains and 670 ps on the ``cclk`` chains (3,020 and 3,270 ps
in ``shift``).

Power
=====

In a partition the supply runs on M1 and M2 rails and M5 straps, and the
partition's supply pins are on M5. Over the whole die the top adds M6 and M7
straps, which connect down to the partitions' M5 pins and, through M5 straps
over each SRAM, to the SRAMs' M4 stripes. The feed points are 20 µm bumps
every 50 µm, VDD and VSS in turns, each feeding the M7 straps of its net
under its pad. Each SRAM is counted at 2 mW, so the 18 SRAMs draw 36 mW.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Layer
     - Width, pitch (µm)
     - Use
   * - M1, M2
     - 0.018, 0.54
     - rails on every row
   * - M5
     - 0.12, 5.4
     - partition straps and pins; top straps in the channels and over the
       SRAMs
   * - M6
     - 0.544, 5.4
     - top straps, east to west, clear of the partitions' pin rows
   * - M7
     - 0.544, 3.6
     - top straps, north to south, the widest width the kit allows

The sign-off's IR analysis of the top feeds a hardened block's current in at
the middle of each of its pin shapes. The partition's M5 supply pins are
therefore cut into 5.4 µm pieces, one for each M6 pair of the top, so that a
partition's current enters the top's grid at every crossing. With one pin per
strap the partition centres were the worst points of the top (2.48% on VSS,
run r09); with the pieces the top's drop is about 1% and its worst points are
its own cells (run r10). The SRAM model has a typical corner only, so every power and IR figure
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
The base grade uses no SLVT cell. In the fast grade the partition's
core-side output registers are SLVT, and its setup repair may take SLVT cells
(see Speed grades).

Spare cells
===========

Both levels carry spare cells in their base layers, so that a functional fix
after tape-out can be made in metal only. The spares stand in groups, each
inside the placed region of the unit that it would serve, and each group can
build a small function of up to four inputs and one register.

.. list-table::
   :header-rows: 1
   :widths: 14 26 42 18

   * - Level
     - Group
     - Placed among the registers of
     - Spare flops
   * - ``rxb_port``
     - ``write_control``
     - the write controller
     - ``xclk``
   * - ``rxb_port``
     - ``walker``
     - the rectangle walker
     - ``xclk``
   * - ``rxb_port``
     - ``aligner``
     - the aligner
     - ``xclk``
   * - ``rxb_port``
     - ``core_write``
     - the core-side write port and the wr FIFO's core side
     - ``cclk``
   * - ``rxb_port``
     - ``core_read``
     - the core-side read port and the rd FIFO's core side
     - ``cclk``
   * - ``rxb_port``
     - ``reset_control``
     - the reset control
     - ``xclk``, ``cclk``
   * - ``rxb_top``
     - ``edge{e}_w``, ``edge{e}_e``
     - the bank arbiters of side w or side e of edge e, in gap G{e}
     - ``xclk``
   * - ``rxb_top``
     - ``scoreboard``
     - the scoreboard
     - ``xclk``
   * - ``rxb_top``
     - ``exchange_regs``
     - the exchange-side registers
     - ``xclk``
   * - ``rxb_top``
     - ``ahb_regs``
     - the AHB-Lite registers, inside the fabric fence
     - ``fclk``
   * - ``rxb_top``
     - ``resets``
     - the reset block
     - ``xclk``, ``fclk``

Each group holds three NAND2x1, three NOR2x1, four INVx2, two AOI22x1, two
OAI22x1, two AO22x1, one XOR2x1 and two BUFx2, all LVT, and one SDFHx1 for
each clock of its unit's registers. The kit has no mux cell, so a 2:1 mux is
an AO22 with an inverter on its select. Every logic input is tied low by one
of the group's TIELOx1 cells, which serve at most 12 pins each, every spare
flop's data pin by a tie cell of its own, and every logic output is open. A
group is 25 cells (27 with two flops), and every spare instance is named
``spare_`` followed by its group. The top has no register on a core clock,
so none of its groups has a ``cclk`` flop; a change on a core clock belongs
in a partition.

The groups are built after the first global placement, when the units'
regions are known, and before the scan chains are stitched. Each group's
logic is centred on the median position of its unit's registers, found by
name, and each spare flop on the median of the unit's registers on its
clock, since a unit can span clocks that lie apart (the top's reset block
has its fabric synchronizers in the fabric fence). The cells go on the free
sites nearest those points. They stay fixed through
the second, timing-driven placement, which would otherwise pull them apart
along their scan links, and are free in every later step. A spare flop is
connected to its clock port before the trees are built, so the tree builder
balances it with the unit's registers, and the stitching puts it on its
clock's chains like every other flop. A flop that a change uses is therefore
already tested by scan, and no flop stays off a chain. No spare cell is
dont_touch, since a dont_touch flop stops the tree builder. Only the tie
nets are, because the repair would otherwise give every tied pin a tie cell
of its own.

Each partition also has spare ports on its west scoreboard band:
``sb_spare_in`` (4 bits) and ``sb_spare_out`` (2 bits), with the budgets of
the other ``sb_`` ports. Nothing inside reads the inputs yet, and the outputs
are driven low from a tie cell. At the top, every spare input of every
partition has a tie cell of its own beside its pin, apart from the
exchange-register logic, so that a change can drive one partition's input
from the registers without touching the other partitions. The outputs are
left open at the top.

The spares are counted apart from the function's cells, and the figures
compared with the statement of work's estimates leave them out. The
floorplan check also counts their area apart from the utilization.
``make spares`` lists the free spares of both routed databases by group,
type, clock and location, and ``scripts/spares.py pick`` finds the nearest
free spare of a type to a point.

Metal-only changes
------------------

A change may use the free spare cells and spare ports and the routing
layers of its level (M2 to M5 in a partition, M2 to M7 at the top). It may
not add, move or resize a cell, change a clock tree, the power grid, a pin or
the outline. Pick spares from the group of the unit that the change touches,
because a spare from another unit's region adds wire that the timing has not
allowed for. A change whose timing cannot be met with the group's buffers,
inverters and new wires is not a metal-only change.

A change to the function that software drives reaches a partition through
the top's registers. Build the new register bit from a spare flop of the
``exchange_regs`` group, and replace the tie cell of the partition's
``sb_spare_in`` bit by a wire from that flop. Inside the partition, the
spare input reaches its unit through that unit's spare gates.

A change is made as an ECO on the released layout:

#. Leave the released RTL, constraints and scripts as they are, so that
   ``make`` rebuilds the released layout, which is the change's start.
#. Write the RTL and test changes as a patch in ``eco/``. Make applies it to
   a copy of the repository and synthesizes the copy as the reference for
   the equivalence check.
#. A metal-only script for each level opens the released final database,
   fill included, connects the spare cells and ports to the changed nets,
   removes the wires of the touched nets and routes them again
   incrementally. It repairs nothing, runs no detailed placement and adds no
   fill, and it writes into a build folder of its own, so that it never
   overwrites its start.
#. Sign off the change with a configuration of its own, with the same limits
   and its own targets. Its ``[frozen]`` table names the released final
   database as the start and keeps the base layers, the placement, the clock
   trees, the pins and the outline.

Three rules come from release 1.2's change:

* Bound the rerouted nets by the count that the netlist analysis gives
  before routing. The bound is not raised after the change has been routed.
  If the router must move another net, the change is planned again.
* Hold every untouched net near the change while the changed nets route.
  Make its wiring special in a scratch session from the DEF, route the
  changed nets, and splice their wiring into the patched DEF, or name the
  nets that may move in the plan before routing.
* Record the start's DEF digest and the commit of the change's script in
  every trial as well as in the release run, so that two routes of the same
  change can be compared.

The start must be the released layout and nothing else. Every layout stage
depends on every script of the flow's library, so the change's script and
patch stand outside it (``flow/eco/`` and ``eco/``), the start is rebuilt at
the release's thread count, and ``make`` refuses a start whose final DEF
differs from a digest taken from the release run.

SNAP bit [2], release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (tag ``v1.2``, commit 5f0a7d3) made the first metal-only change,
and it serves here as the worked example. The patch
(``eco/snap_errors.patch``), the change's script
(``flow/eco/snap_errors.tcl``), its sign-off configuration
(``signoff/rxb_top_eco1.toml``), the digest of its start
(``eco/rxb_top_1.1.sha256``, from release 1.1's run r13) and its make targets
are kept at that tag. Release 1.3 folds the change into ``rtl/`` and the
testbench and lays out both levels anew from them, so every spare is free
again. The figures below are release 1.2's.

Software adds up the stall counters over a whole frame, but reads and clears
the sticky errors after every superblock row, and SNAP [1] zeroes both. Bit
[2], written as 1 with [0], zeroes only the errors of every STATUS_k once they
are captured (see the interface document's SNAP row). The partitions do not
change. The fabric side holds the bit as ``ahb_regs.snap_clear_errors``
beside ``snap_clear``, and the exchange side clears
the 15 error registers with ``snap_load & (snap_clear | snap_clear_errors)``
while the stall counters keep ``snap_load & snap_clear``.

The netlist analysis below was made on release 1.1's final netlist before the
change was routed. ``flow/eco/snap_errors.tcl`` finds every net named here by
query from the registers and ports, checks the cell kinds on the way, and
stops on a netlist that differs.

Today's clear in release 1.1's netlist:

* The snapshot load is ``_07266_``, a NOR2 of the request synchronizer's
  second stage and the acknowledge, which also enables the snapshot clock
  gate. The AND2 ``_15339_`` of it and the fabric's clear bit gives today's
  clear, ``_07267_``.
* The distance (``pair_error``, 3 bits), tag (4) and request (``rect_error``,
  4) error registers take the inverted clear on an AO32 each. It leaves
  ``_07267_`` through a hold cell and the inverter ``_22026_`` (net
  ``_13928_``), then a hold chain of HB3, HB3 and BUFx2 (``hold8087``,
  ``hold8088``, ``hold8089``), whose net ``net7958`` reaches exactly those
  11 AO32s on A2 or A3.
* The four column error registers take ``~(clear | reset)`` on B2 of their
  AO32, net ``net4676``, an INVx8 with 64 loads that it shares with the stall
  counters, behind the OR2 ``_15340_`` of the clear and the exchange reset
  ``net7388``.
* The fabric's clear bit is loaded by an AO33 (``_23358_``) of
  ``reset_n & ~load & value | reset_n & load & hwdata[1]``, with the load
  ``_15242_``, its inverse ``_15271_`` and the fabric reset ``_03550_``
  (active high) behind an inverter and a buffer. ``hwdata[2]`` has no hold
  cells; its only padding is the port buffer ``input4770``, whose net
  ``net4770`` the change taps.

The spares are the nearest free ones of each kind that ``scripts/spares.py
pick`` gives at the place where the logic is needed:

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - picked at
   * - register of [2]
     - ``spare_ahb_regs_flop_fclk``
     - the fabric group's flop
   * - its value, from QN
     - ``spare_ahb_regs_inv_1``
     - the flop
   * - next value, inverted: ``~(load ? hwdata[2] : value)``
     - ``spare_ahb_regs_aoi22_0``
     - the flop
   * - synchronous reset: ``~(reset | next_n)``
     - ``spare_ahb_regs_nor2_0``
     - the flop
   * - errors' clear, inverted: ``~(load & value | clear)``
     - ``spare_scoreboard_aoi22_1``
     - today's clear AND2 (39.9, 167.4 µm)
   * - errors' clear
     - ``spare_scoreboard_inv_2``
     - the hold chain (46.7, 175.2 µm)
   * - column errors' keep: ``~(clear_errors | reset)``
     - ``spare_scoreboard_nor2_2``
     - the column error gates (56, 175.5 µm)

The inverted clear of the errors drives the head of the hold chain in place
of ``_13928_``, so the 11 registers keep today's hold padding and wire. The
inverter for the column errors taps the chain ahead of its last cell: taken
ahead of the chain, the path from the new flop into ``column_error[0]`` in
scan shift missed hold at FF by 14.5 ps on placement estimates, because the
``xclk`` tree is about 160 ps longer than the ``fclk`` tree there and that
path then has only four gates. With the tap it held by 73.5 ps on the same
estimates, so the change's shift constraints need no exception. The longest
new wire is the register's value from the fabric group (5.5, 136 µm) to the
scoreboard group (42, 166 µm), about 67 µm; the others are under 15 µm.

The change touches 22 nets, and only these are routed again: the 6 new nets
(``eco_snap_clear_errors``, ``eco_snap_clear_errors_next_n``,
``eco_snap_clear_errors_next``, ``eco_clear_errors_n``, ``eco_clear_errors``,
``eco_keep_errors``), the 11 whose loads change (``_03550_``, ``_07266_``,
``_07267_``, ``_13928_``, ``_15242_``, ``_15271_``, ``net4676``, ``net4770``,
``net7388``, ``net7957`` and the flop's scan output
``spare_ahb_regs_flop_fclk_scan``), and the 5 tie nets whose pins move
(``spare_ahb_regs_low_0`` to ``_2``, ``spare_scoreboard_low_1`` and ``_2``).
Its wires stay on M2 to M5: with M7 open, the router moved one M7 jog of two
untouched nets by a track. Held to M5, the trial route of run r15 moved no
untouched net, and the sign-off's bound was 22. The rebuild of release 1.2
(run r16) counts 23, at 4 and at 8 router threads alike: to clear two
violations of its first pass, the router moves one M4 jog of an untouched
neighbour, ``net11241`` (``hold11411`` to the D pin of
``exchange_regs.snap_status[84]``), onto M2 beside it. The change's sign-off
bounds the rerouted nets at 23, the 22 touched nets and that neighbour, whose
pins and cells are unchanged. That bound was raised from 22 after routing,
and the trial and the release run were not shown to start from the same DEF
and script, which the rules above now prevent.

The new paths were timed in both modes at SS and FF before routing, on
placement estimates for every net, which read setup far lower than the
extracted wires do (today's clear into the error registers: +177.7 ps
extracted, +0.7 ps estimated). Today's paths on the same estimates are the
yardstick. Setup in scan shift has more than 7 ns to spare on every one.

.. list-table:: Worst slack through each new net, placement estimates, before routing (ps)
   :header-rows: 1

   * - path
     - func SS setup
     - func FF hold
     - shift FF hold
     - today's like path, same estimate
   * - errors' clear into the 11 registers
     - −27.2
     - +184.0
     - +73.5
     - +0.7 / +211.3 / +193.2
   * - column errors' keep into the 4 registers
     - −21.0
     - +149.6
     - +73.5
     - −143.3 / +188.4 / +178.8 (shared with the stall counters)
   * - value of [2], fabric to exchange
     - +180.1
     - +78.9
     - +78.9
     - none
   * - next value of [2], at the flop
     - +293.1
     - +51.9
     - +51.9
     - +414.5 / +69.1 / +69.1 (the clear bit's register)

Both setup figures of the new clear lie within 30 ps of today's on the same
estimates, which clear with more than 150 ps on extracted wires, so the
change was routed. The slacks on the change's extracted wires are in run
r15.

Targets
=======

All timing is signed off at SS, 0.63 V, 100 °C with 5% OCV, and hold also at
FF, in both modes. The table gives the base grade's targets. Those of the
fast grade that differ are given in Speed grades.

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
   * - die area
     - 100,356 µm², 548.694 × 182.898 µm (3:1), derived in Die outline
   * - read latency
     - 22 core cycles, request accepted to first ``rd_valid``, uncontended
   * - read round trip
     - 7 X from the request register to the input register
   * - throughput
     - 1,000 write words and 1,000 read words per 1,000 core cycles on the
       weakest port, with neighbors within three rows and with reads of
       rectangles of two or more rows, or otherwise with no bank taking more
       than half of a side's reads. A reader that keeps one bank busy slows
       the writer of that side, because a read always wins its bank
   * - spare cells
     - about 1% of each level's placed cells, counted apart from the
       function's cells

Speed grades
============

The block is hardened in two speed grades from the same RTL and the same
flow scripts. Both grades have the same outline, the same pins in the
same places and the same views, so either drops into the same slot of the
SoC.

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 22 22

   * - Grade
     - Levels
     - ``xclk``
     - ``cclk0`` to ``cclk3``
     - Build folder
   * - base
     - ``rxb_port``, ``rxb_top``
     - 1,188 MHz (841.75 ps)
     - 1,100 MHz (909.09 ps)
     - ``build/``
   * - fast
     - ``rxb_port_fast``, ``rxb_top_fast``
     - 1,306.8 MHz (765.228 ps)
     - 1,210 MHz (826.446 ps)
     - ``build/fast/``

The base grade is built with release 1.3's flow and settings. Releases 2.2
to 2.4 repaired faults in the RTL, which gave it a new layout each time.
Its final DEFs must stay equal to release 2.4's while only the fast grade
changes, and ``make base-digests``, a step of ``make signoff``, checks them
against the digests of run r27. The fast
grade's levels are named ``rxb_port_fast`` and ``rxb_top_fast`` in its
design descriptions and sign-off, and its modules stay ``rxb_port`` and
``rxb_top``. ``fclk`` stays at 400 MHz and the scan shift clock at 100 MHz in
both grades. The other sections give the base grade's figures, and this
section gives what differs in the fast grade. Measured figures of the fast
grade are in the README's target table for the fast grade.

Exchange clock
--------------

A port moves one word per exchange cycle. With ``xclk`` at 1,188 MHz, a port
of a 1,210 MHz core could carry only 982 words per 1,000 core cycles, short
of the 1,000 that the throughput target asks for. The fast grade therefore
raises ``xclk`` by 10% together with the core clocks, and the ratio of the
two stays that of the base grade. Every bound that counts cycles keeps its
count. The uncontended read latency is at most 8 X + 4 C = 6.12 ns + 3.31 ns
= 9.43 ns, which is 11.4 core cycles as in the base grade. The setup
uncertainty stays 3% of each period, 22.96 ps on ``xclk`` and 24.80 ps on
the core clocks.

Core port budgets
-----------------

The top's core-side budgets keep the statement's picoseconds in the fast
grade: 410 ps outside on the ``wr*`` inputs, 365 ps on ``rq*``,
``rd{k}_ready`` and ``crst{k}_n``, and 455 ps on the ``rd*``,
``wr{k}_ready`` and ``rq{k}_ready`` outputs. The AHB-Lite budgets stay
1.38 ns in and 1.25 ns out with the unchanged fabric clock. The wires
between the cores and the exchange do not get faster in the faster bin, and
neither does the cores' pin timing at SS. Budgets scaled with the core
period would relax what the interface asks of the cores (row N1 of the review table).

The core period is 82.6 ps shorter, and the room inside the exchange loses
all of it except the 2.5 ps by which the setup uncertainty shrinks. The room
is the period less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Path at the top
     - Outside (ps)
     - Inside, base grade (ps)
     - Inside, fast grade (ps)
   * - write input (``wr{k}_valid``, ``wr{k}_data``, ``wr{k}_tag``)
     - 410
     - 471.8
     - 391.7
   * - request input (``rq{k}_valid``, ``rq{k}_rect``, ``rd{k}_ready``,
       ``crst{k}_n``)
     - 365
     - 516.8
     - 436.7
   * - output (``rd{k}_*``, ``wr{k}_ready``, ``rq{k}_ready``)
     - 455
     - 426.8
     - 346.7

Release 1.3's layout shows what the loss of about 80 ps costs. Its worst
flat path, a write port input, has +5.8 ps, and the top's worst read data output has
+49.4 ps (run r18). At the fast periods the write inputs would therefore be
about 74 ps short across both levels, and the read data outputs about 31 ps
short at the top. The port paths are sized on these deficits with the
levers of Closing timing below, which were decided at the fast grade's trial
placement (run r20).

Partition budgets of the fast grade
-----------------------------------

The partition's core-side budgets follow from the top's as in the base
grade (see Partition port budgets). The inputs get the top's
budget and 20 ps for the strip buffer and its wire, at the ``cclk`` pin. The
outputs also get the partition's ``cclk`` tree, counted from the mean
arrival. In the fast grade the tree is budgeted at 210 ps from the top's
port, the top's input buffer included, against 250 ps in the base grade.
Built from ``BUFx8`` to ``BUFx24``, the trial placement's tree had a mean of
194 ps at SS (run r20), and the top's buffer and its wire to the pin take
about 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports
     - Reference
     - Base, min and max (ps)
     - Fast, min and max (ps)
     - Derivation, fast grade
   * - ``wr_valid``, ``wr_data``, ``wr_tag`` in
     - ``cclk`` pin
     - 0, 430
     - 0, 430
     - 410 + 20
   * - ``rq_valid``, ``rq_rect``, ``rd_ready``, ``crst_n`` in
     - ``cclk`` pin
     - 0, 385
     - 0, 385
     - 365 + 20
   * - ``rd_valid``, ``rd_data``, ``rd_last``, ``rd_restart``,
       ``wr_ready``, ``rq_ready`` out
     - mean arrival
     - 0, 725
     - 0, 685
     - 455 + 20 + 210

With a period of 826.446 ps the output budget leaves 826.446 - 685 - 24.8 =
116.6 ps inside the partition for the clock to output, against 156.8 ps in
the base grade.

The ports on ``xclk`` are flop to flop with the top within one cycle of
765.228 ps less 22.96 ps of uncertainty, 742.3 ps. Each outside share of the
base grade is cut by the ratio of the periods (1 / 1.1), so that both levels
give up the same part of the cycle. Inputs from the top's flops keep their
minimum delay of 25 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 8 28 28

   * - Interface
     - Dir
     - Base, outside and partition (ps)
     - Fast, outside and partition (ps)
   * - bank request (``{g}_wr_*`` except ready, ``{g}_rd_valid``,
       ``{g}_rd_bank``, ``{g}_rd_row``)
     - out
     - 600, 216.5
     - 545, 197.3
   * - read data (``{g}_rd_data``)
     - in
     - 550, 266.5
     - 500, 242.3
   * - write ready, done marks and their valid bits
     - in
     - 300, 516.5
     - 273, 469.3
   * - scoreboard out (``sb_*`` outputs)
     - out
     - 400, 416.5
     - 364, 378.3
   * - scoreboard in (``sb_*`` inputs)
     - in
     - 400, 416.5
     - 320, 422.3
   * - ``xrst_n``
     - in
     - 400, 416.5
     - 364, 378.3

The scoreboard inputs get 320 ps outside rather than 364 ps. The
scoreboard's limits leave registers of the top and reach the pin through its
buffers alone, while the partition compares them ahead of a clock gate's
enable, whose setup takes 52 ps at SS.

The scan ports get 300 ps outside at the top in ``func``, where nothing uses
them, against 400 ps in the base grade, so that the partition's scan flops,
which drive them through an inverter and a port buffer, fit the shorter core
period. The partition adds the same allowances as in the base grade, so
``scan_in`` has 320 ps and ``scan_out`` has 320 ps on the ``xclk`` chains
and 530 ps on the ``cclk`` chains. The ``shift`` budgets do not change.

Each crossing between clocks is bounded by one period of the clock that
captures it, as in the base grade. That is 765.228 ps into ``xclk``,
826.446 ps into a core clock and 2,500 ps into ``fclk``, and ``crst_n`` is
bounded by one core period. The bits of each Gray pointer are held to
382 ps, half the fast ``xclk`` period.

Closing timing
--------------

The fast grade closes its port paths with the four levers below, in this
order. Both levels also start detailed routing only when the worst setup
slack at SS on the global routes is within 38 ps, 5% of the fast ``xclk``
period, against 42 ps in the base grade.

Cell choice
~~~~~~~~~~~

The partition's setup repair may take SLVT cells where a path needs one.
The core-side outputs are such paths. Their scan flop, inverter and port
buffer alone take about 113 ps at SS (run r20) of the 116.6 ps that the
output budget leaves for the clock to output. Their registers are therefore
SLVT scan flops (``SDFHx1_ASAP7_75t_SL``), swapped in at the floorplan after
the scan swap, and SLVT fill stands beside the SLVT cells. Repair changes
only cells on failing paths, and the share stays within the 28% of a
level's cells that Threshold voltages allows, which an own check counts.
Hold repair takes no SLVT cell. The top's settings add no SLVT cell.

Port registers and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fast grade keeps the base grade's placement of the ports. The
registers that drive the core-side outputs are moved to within 20 µm of
their pins after the timing-driven global placement, and every port then
gets a buffer at its pin.

The partition's cclk tree and its port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's ``cclk`` tree is budgeted at 210 ps. It is built from the
LVT buffers ``BUFx8`` to ``BUFx24`` rather than ``BUFx4`` to ``BUFx12``,
which brought its mean insertion at SS from 215 to 194 ps (run r20). The
top's read data budget holds the partition's clock latency, so every
picosecond of it counts there.

After the tree is built, the registers that drive ``wr_ready``,
``rq_ready`` and ``rd_*`` are moved, by their clock gate where they have
one, to an earlier net of the tree within 120 µm. The aim is 25 ps ahead of the register mean at SS,
and a move may pass the aim by at most 10 ps. Wire is estimated at
0.5 ps/µm at SS. Their clock must reach them early in absolute terms.
Flat across both levels, the clock to output of read data must fit in
about 306 ps, the 346.7 ps that the top's output budget leaves less the
top's buffers, and the read data registers sit behind a clock gate whose branch
took 233 ps of it (run r20). Setup and hold repair move the registers back
by about 15 ps. That leaves them inside the port skew that sign-off allows,
5% of the period or 41 ps at this period, with their outputs' hold at FF
above its margin. The reach is bounded, because the registers hung on the
root net across the column, with 170 µm of wire, slowed the whole tree by
30 ps (run r20).

Useful skew
~~~~~~~~~~~

The fast grade plans two offsets from the register mean and no other. The
first is the early clock of the partition's core-side output registers
described above. The second is the top's SRAM clock offset, which the
Hold budget section below gives. The rest of each tree is balanced as in the base grade.

Hold budget
-----------

Hold does not shrink with the period. The fast constraints keep the 10 ps
hold uncertainty and the derates of the base grade, and the hold buffers
keep their budgets of 8% of the standard-cell area in a partition and 10% at
the top.

The partition's core-side inputs count from the ``cclk`` pin with a minimum
delay of 0. Each therefore needs over 100 ps of delay at FF ahead of the wr
FIFO, whose clock arrives that late there. The RVT delay cells of the base
grade give that delay with two to three times as much at SS, in steps of
38 ps, which at the fast grade used up the setup room of the write port
(run r20). The fast partition pads hold with the LVT delay cells
``HB1xp67_ASAP7_75t_L`` to ``HB4xp67_ASAP7_75t_L`` instead, whose delay grows
about 1.8 times from FF to SS, as the clock tree's does. The shared chain on
the core-side inputs uses ``HB4xp67_ASAP7_75t_L``. The RVT buffers, which
repair would otherwise take for their larger delay, and the SLVT cells are
barred from hold repair. The flow pads hold to a margin of 10 ps rather than
15 ps, because every picosecond at FF costs about two at SS on these inputs.
The post-route ECO stage tops hold up to 2 ps, as in the base grade.

Setup repair after the tree adds buffers and inverters on the same input
paths that the tree stage padded for hold, so some padding outlives its
need: in run r21 the write inputs kept 22 to 73 ps of hold at FF through
their padding, while flat setup kept 1.2 ps on them. In the fast partition
the post-route ECO stage therefore takes that padding back first. Each hold
cell on a setup path under 40 ps at SS takes the fastest of
``BUFx2_ASAP7_75t_L`` and ``HB1xp67_ASAP7_75t_L`` to
``HB4xp67_ASAP7_75t_L`` with which every hold path through it keeps 15 ps
in every scene. Only the cell changes, so the routed wires still serve and
the timer judges each swap on them.

At the top, the SRAM clock pins hang 40 ps ahead of the register mean at FF
and 70 ps at SS, against 30 and 55 ps in the base grade. Hold into the SRAMs
does not shrink with the period. Run r19 found that in release 1.3's top
seven SRAMs whose clock pins hung only 6 to 25 ps ahead at FF carried 874 of
the 922 hold buffers on SRAM inputs. A chain of 160 buffers on one SRAM's
inputs, as release 1.2 had, would miss setup at SS at the fast period by
about 15 ps. With 15 ps more offset at SS, the worst setup into an SRAM
input keeps about 41 ps at the fast period. Both figures are estimates that
rest on the SRAM's typical-only model.

The fast top routes every clock net on M6 and M7. From M4 up, the router put
up to 142 µm of the trunk to the partitions' ``xclk`` pins on M4, which has
1.7 times the resistance of M6, and the tree builder balanced every register
to the later partition. The exchange reset's bound from ``xrst_n``, whose
input delay counts from the register mean, then moved by 21 to 30 ps
between builds of the same scripts (runs r22 and r23). On M6 and M7, a
``BUFx2_ASAP7_75t_L`` at a tap drives its SRAM's clock pin over about
0.9 ps/µm of wire and vias at both corners, so the SRAM hang prices its
wire at that. The early nets of the tree then lie over 80 µm from some
SRAMs of bank group 1, so the hang looks for a tap within 120 µm.

The bound from ``xrst_n`` leaves the fast top 12 to 17 ps at SS (run r27),
and two things move it. Placement can pull the first synchronizer stage toward the
loads of the second, so the top of both grades moves that stage back beside
its pin after placement (in run r26 it had stood 98 µm away and cost about
22 ps). And the bound follows the register mean of the ``xclk`` tree, which
the builder sets by the later partition. Every sink lies behind the root
buffer, which drives the six long trunk wires, so the fast top sizes the
root up to ``BUFx16f_ASAP7_75t_L`` after the build, which took 11 ps off
every sink in run r26 and left the skew as it was. The two trunk levels
below the root carry the clock to the partitions and gaps, and the builder
makes them anything from ``BUFx4_ASAP7_75t_L`` to ``BUFx12_ASAP7_75t_L``.
In run r27 the partitions' pins then came at 171 to 174 ps at SS, the
register mean at 363.1 ps, and the bound missed by 4 ps after routing, so
the fast top sizes those levels up to ``BUFx16f_ASAP7_75t_L`` as well. That
took the register mean to 344.8 ps and widened the register skew from 13 to
22 ps.

Targets of each grade
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Base grade
     - Fast grade
   * - setup uncertainty, ``xclk`` / ``cclk``
     - 25.3 / 27.3 ps
     - 22.96 / 24.80 ps
   * - partition ``cclk`` tree
     - insertion 250 ps from the top's port
     - insertion 210 ps from the top's port
   * - SRAM clock offset, FF / SS
     - 30 / 55 ps early
     - 40 / 70 ps early
   * - Gray-bus skew
     - 420 ps bit to bit
     - 382 ps bit to bit, half the ``xclk`` period
   * - SRAM power in the static drop and power figures
     - 2 mW per SRAM
     - 2.2 mW per SRAM, as an SRAM's power follows its access rate

The other targets are the same in both grades. SLVT stays at most 28% of the
cells per level. The ``xclk`` and core clocks keep a skew of 100 ps and an
insertion of 600 ps, and ``fclk`` 80 ps and 350 ps. Hold buffers stay under 8%
of the standard-cell area per partition and under 10% at the top, and the
static drop under 0.5% in a partition and 2.5% at the top. The read latency
stays bounded by 22 core cycles and the round trip by 7 exchange cycles, and
each port must carry 1,000 write words and 1,000 read words per 1,000 core
cycles, under the same condition on the reads. The die area and the
partition's die are the base grade's, so that the fast grade drops into the
same slot.

Build, settings and sign-off
----------------------------

``make GRADE=fast <target>`` builds the fast grade in ``build/fast/``, with
each level in ``build/fast/rxb_port/`` and ``build/fast/rxb_top/``, the
hand-off views in ``build/fast/handoff/`` and the own checks in
``build/fast/own_checks/``. Without ``GRADE``, or with ``GRADE=base``, make
builds the base grade in ``build/`` as before. The fast grade takes these
files of its own:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - What
     - Fast grade
   * - constraints
     - ``constraints/rxb_port_fast.func.sdc``,
       ``constraints/rxb_port_fast.shift.sdc``,
       ``constraints/rxb_top_fast.func.sdc`` and
       ``constraints/rxb_top_fast.shift.sdc``
   * - flow settings
     - ``flow/rxb_port/fast.tcl`` and ``flow/rxb_top/fast.tcl``, which each
       level's ``setup.tcl`` sources after its own settings when
       ``FLOW_GRADE`` is ``fast``. They are no prerequisite of the base
       grade's stages, so a change to them rebuilds nothing of the base
       grade.
   * - design descriptions
     - ``designs/rxb_port_fast.json`` and ``designs/rxb_top_fast.json``,
       with the fast clock periods. Each of the twelve bench runs gets
       ``+cclk_period_ns=0.826446``, and the sign-off command adds
       ``+period_ns`` of ``xclk``.
   * - sign-off
     - ``signoff/rxb_port_fast.toml`` and ``signoff/rxb_top_fast.toml``,
       each with its fast limits (``signoff/rxb_port_fast.limits.toml``,
       ``signoff/rxb_top_fast.limits.toml``)

The own checks take the grade's constraints and the grade's Gray-bus skew
bound, and the round trip runs the bench at the grade's clock periods. The
floorplan check holds each grade to its own utilization bound
(``scripts/check_floorplan.py --grade fast``), reading the grade's flow
settings after the level's own. The base partition is held to 63%, the 58%
of the floorplan and an allowance of 5 points for placement. The fast
netlist, synthesized for the shorter periods, fills the same frozen core
with a little more (63.04% after placement in run r20), so the fast
settings raise the allowance to 6 points and hold the fast partition to
64%.

``make signoff`` builds and signs off the base grade, runs its own checks,
lists its spares and writes its hand-off views, then does the same for the
fast grade in ``build/fast/``, and last runs ``make base-digests``. A
step named ``fast:<target>`` is that target made with ``GRADE=fast``. In
``make ci`` the fast grade's parts ``fast-port-design``, ``fast-top-bench``,
``fast-port-place``, ``fast-port-equivalence``, ``fast-port-early`` and
``fast-top-early`` run beside the base grade's parts. Coverage and mutants
run on the base grade alone, because the RTL is the same.

No RTL change was made for the fast grade, and so far no RTL option exists.
An RTL change that the fast grade needs goes behind an option that only the
fast grade's build and design descriptions set, so that the base grade's
layout stays equal to its last release's (row N4 of the review table).

Both grades run the same bench, ``tb/rxb_tb.sv``, with the fast grade's
periods given by plusarg. It was locked as released in 1.3 for the fast
grade's work, and release 2.2 adds a case for each fault that it repairs,
with every earlier check kept. ``tb/pending`` holds one row, ``*``, so that any item may be
listed with its figure and cause. The bench has a known weakness. Its
fabric reset case can write a log line that says both that the clocks reach
no lag in the case's window and that the nearest lag is 0.002 ns, which
contradicts itself (rows M3 and N2 of the review table). The fast grade's
runs report which phase they reached.

Limitations
===========

The exchange is built with these known limits:

* While a position word waits in the wr FIFO behind data words that the
  scoreboard stalls, the core can have at most 126 or 127 rectangles
  (which one is free) accepted after it. ``rq_ready`` then stays low until
  the position word reaches the pending queue. A core whose writes wait on
  a neighbor that waits on this core's reads therefore stops reading too,
  which the core duties exclude.
* Recovery from an exchange reset rests on the core and on software. The
  exchange tells the core of the reset by ``rd_restart`` and shows the
  applied marks only through the status snapshot (MARKS_k). A core that
  does not write the lost rows again leaves its neighbors' reads of them
  waiting, and a core that does not post its position again leaves its
  neighbors' writers waiting.
* A new exchange reset request that arrives while all four partitions still
  acknowledge the previous one is taken as acknowledged at once. The top
  then resets for as many ``xclk`` cycles as it sees ``xrst_n`` low. For a
  pulse that spans one rising edge that is one cycle, and the partitions
  see an ``xrst_n`` pulse of one or two cycles. Each partition holds the
  pulse for its core side until that side has seen it. No port is open at
  that time and the FIFOs are already flushed, so nothing is lost. The
  bench's ``reset_x`` run simulates this case with traffic.

Model-checking results
======================

Two Murphi models, run by ``make model`` outside CI, check the scoreboard
protocol at a reduced size. Rows count modulo 16 in a ring of two slots, so
the rule becomes ``R - p <= 1``, and stamps count modulo 8 with the
``rq_ready`` hold at 3. The model of the messages (``positions.m``) has two
cores that read each other's strip. It carries position words through each
core's write FIFO and pending queue with release on ``delivered``, the
scoreboard with its valid bits, the done marks with their walker hold, a
core reset, and an exchange reset after which the cores recover as Exchange
reset alone describes. The model of the pipeline (``sb_pipeline.m``) steps
the scoreboard path one exchange cycle at a time, from the release of a
position to the SRAM write, the done mark and the read word's return to the
core, with a core reset in four phases. What each model leaves out is
listed in its README.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``positions.m``
     - 22,349,888
     - 112 s
     - no error
   * - ``sb_pipeline.m``
     - 704,197
     - 74 s
     - no error

Both figures come from one run of ``make model`` with 4 threads. The models
decided these rules, which the sections above state:

* A position is released on ``delivered``, not on the walker's issue.
  Released on issue, it lets a neighbor replace a row whose words an
  exchange reset can still drop.
* After an exchange reset a core posts again the position from before its
  oldest rectangle without ``rd_last``. Posting its last position lets a
  neighbor replace a row that a reissued rectangle reads.
* An exchange reset clears every position-valid bit. A position left valid
  at the start row lets a writer pass before its neighbor posts.
* ``rq_ready`` falls at 126 or 127 rectangles (which one is free) after a
  waiting position word. At 128 the stamp wraps and the position is held
  for good.
* ``rq_count`` and ``delivered`` restart when the ports close. Kept through
  an exchange reset, they make the first position posted again wait for a
  lost rectangle, and the exchange deadlocks.
* A core takes read data whether or not its write port is ready. A core
  whose ``rd_ready`` waits for ``wr_ready`` deadlocks once its pending queue
  waits for that read.
* Done marks need a valid bit, position words need the pending queue, and
  ``{g}_wr_ready[b]`` must equal the empty held entry in the same cycle.

These cases stay open:

* The drop of held writes with their pending marks at an exchange reset is
  checked by neither model, since ``positions.m`` writes a row with its mark
  in one step and ``sb_pipeline.m`` has no exchange reset. The bench's
  ``reset_x`` run covers it.
* Three cores were checked only in ``sb_pipeline.m``. A core reset and an
  exchange reset in the same run, and a second exchange reset, were checked
  only with one rectangle per core.
* ``positions.m`` assumes that a delivered position goes out before a
  rectangle accepted after it returns. ``sb_pipeline.m`` finds no stamp wrap
  at its faster timing.
* Where a core resumes after its own reset is the core's choice. The models
  resume at the lower of its own and its neighbor's released position.

RTL freeze
==========

The RTL is frozen at commit a81fa0b, the last commit that changes ``rtl/``.
At that commit both levels have been routed to GDS and the partition passes
sign-off whole. The bench passes and covers 100% of the lines and 99.6% of
the branches of the top's RTL, and every line and branch of the partition's
(sign-off coverage check, run r08). A later change to ``rtl/`` needs a reason from a sign-off
report, a review case or a failing test, named in its commit message.

The outline at freeze is the one derived in Die outline from a partition
utilization of 58%: a partition core of 21.816 × 175.77 µm for 2,220.3 µm²
of cells with scan flops, four partitions as full-height columns, three gaps
of 148.32 µm for the bank groups, the west channel and the north, south and
east strips, which together give a die of 548.694 × 182.898 µm, 100,356 µm²,
exactly 3:1. That area is the goal for ``die_area_um2`` in the limits of the
top, and the partition's die of 4,049.16 µm² the goal in its own.

Changes after freeze
--------------------

The RTL changed after freeze for review rows F1, F3, F4, F10 and F11 (see
the review table): done marks kept through an exchange reset, no replay,
``rd_restart`` and MARKS_k, position-valid bits cleared by an exchange reset,
positions released on delivery, the 127-rectangle stamp limit read from the
wr FIFO's own entries, and readies that rise one cycle after ``rd_restart``.
The partition keeps its frozen core of 21.816 × 175.77 µm, which its cells
now fill to 58.4% at the floorplan (2,238.6 µm² with scan flops), and the
outline is unchanged.

Release 2.2 repairs five faults at both grades: the AHB-Lite slave's
address phase under the synchronized fabric reset, the status bits of the
wr and rq FIFOs, the exchange-closing flag of a short exchange reset, and
the SNAP clear bits and held registers under a fabric or exchange reset
(run r25). The partition's cells fill 58.5% of its core at the floorplan
(2,242.1 µm² with scan flops). Release 2.3 takes the exchange side of the
apply handshake out of the exchange reset, in the top only (run r26).
Release 2.4 holds the apply's acknowledge back while the top is in reset,
so that an apply that meets the reset loads after it, in the top only
(run r27).

Release 1.1 added the spare ports ``sb_spare_in`` and ``sb_spare_out`` to the
partition, which no logic reads or drives (see Spare cells), and no other
RTL change. Release 1.3 folds SNAP bit [2], made in metal only in release
1.2, into the top's RTL (``rxb_ahb_regs``, ``rxb_exchange_regs``,
``rxb_scoreboard`` and ``rxb_top``), so that the next layout starts from
the sources. Releases 2.2 to 2.4 repair faults in the RTL (see Changes
after freeze). The size as built, at ``FIFO_DEPTH`` 12, against the
statement of work's estimates, with the spare cells counted apart:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Placed function cells, routed (run r27)
     - Placed spare cells
   * - ``rxb_port``
     - 24,000
     - 9,526
     - 12,547
     - 152
   * - ``rxb_top`` alone
     - 16,000
     - 11,863
     - 20,707
     - 252
   * - all levels (four partitions and the top)
     - 112,000 placed
     - 49,967
     - 70,895
     - 860

The function is complete at this size, so the estimates are not a target to
pad to, and the spares are not counted toward them. Placed counts include
the clock trees, buffers and hold buffers, and leave out fill and tap
cells.

Release 2.0 adds the fast grade (see Speed grades) and changes no RTL. Both
grades are built from the same ``rtl/``, and the sizes above are those of
the base grade.
