===================
Exchange interfaces
===================

This page gives what you see at the ports and registers of the exchange:
every port of ``rxb_top`` and ``rxb_port``, the rules of each transfer, the
register map, and the outcome wherever two requests can meet on one address
or resource. Word, tag and rectangle formats, the scoreboard rule and the
reset sequence are given in the specification (Address map and formats,
Scoreboard, Resets) and are not repeated here.

Both speed grades (specification, Speed grades) are built from the same RTL
with no option set, so every port and register behaves the same, cycle for
cycle, in both. Only the clock frequencies differ: the fast grade runs
``xclk`` at 1,306.8 MHz and the core clocks at 1,210 MHz, and the
frequencies given below are the base grade's.

Ports of rxb_top
================

In this table k runs from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``xclk``
     - in
     - 1
     -
     - exchange clock, 1,188 MHz
   * - ``cclk{k}``
     - in
     - 1
     -
     - core k's clock, 1,100 MHz
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``xrst_n``
     - in
     - 1
     - ``xclk``
     - exchange reset, active low, synchronized inside and held until
       every partition has closed
   * - ``crst{k}_n``
     - in
     - 1
     - ``cclk{k}``
     - core k's reset, active low, synchronized in partition k
   * - ``frst_n``
     - in
     - 1
     - ``fclk``
     - fabric reset, active low, synchronized inside
   * - ``wr{k}_valid``
     - in
     - 1
     - ``cclk{k}``
     - write word valid
   * - ``wr{k}_ready``
     - out
     - 1
     - ``cclk{k}``
     - write word accepted when high with valid
   * - ``wr{k}_data``
     - in
     - 128
     - ``cclk{k}``
     - write word, bits 127 to 120 ignored
   * - ``wr{k}_tag``
     - in
     - 16
     - ``cclk{k}``
     - write tag (strip, row, word)
   * - ``rq{k}_valid``
     - in
     - 1
     - ``cclk{k}``
     - read rectangle valid
   * - ``rq{k}_ready``
     - out
     - 1
     - ``cclk{k}``
     - read rectangle accepted when high with valid
   * - ``rq{k}_rect``
     - in
     - 26
     - ``cclk{k}``
     - read rectangle
   * - ``rd{k}_valid``
     - out
     - 1
     - ``cclk{k}``
     - read word valid
   * - ``rd{k}_ready``
     - in
     - 1
     - ``cclk{k}``
     - core takes the read word when high with valid
   * - ``rd{k}_data``
     - out
     - 128
     - ``cclk{k}``
     - aligned read word, bits 127 to 120 zero
   * - ``rd{k}_last``
     - out
     - 1
     - ``cclk{k}``
     - last word of a rectangle
   * - ``rd{k}_restart``
     - out
     - 1
     - ``cclk{k}``
     - high for one cycle when the ports open again after an exchange reset
   * - ``hsel``
     - in
     - 1
     - ``fclk``
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 8
     - ``fclk``
     - byte address, bits 1 and 0 select the lanes of a narrow write
   * - ``htrans``
     - in
     - 2
     - ``fclk``
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``fclk``
     - write when high
   * - ``hsize``
     - in
     - 3
     - ``fclk``
     - transfer size: byte, halfword or word
   * - ``hwdata``
     - in
     - 32
     - ``fclk``
     - write data
   * - ``hready``
     - in
     - 1
     - ``fclk``
     - previous transfer complete on the bus
   * - ``hrdata``
     - out
     - 32
     - ``fclk``
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``fclk``
     - high, except for the one wait state given in AHB-Lite slave
   * - ``hresp``
     - out
     - 1
     - ``fclk``
     - always low (OKAY)
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 19
     - all
     - chain inputs, partition k on bits 4k+3 to 4k, top on 18 to 16
   * - ``scan_out``
     - out
     - 19
     - all
     - chain outputs, numbered as ``scan_in``

Ports of rxb_port
=================

``{g}`` is ``wb`` for the west gap and ``eb`` for the east gap. Both bank
interfaces have the same ports. Partition k's ``wb_`` writes edge k-1 side
``e`` and reads edge k-1 side ``w``. Its ``eb_`` writes edge k side ``w`` and
reads edge k side ``e``.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``xclk``, ``cclk``
     - in
     - 1
     -
     - exchange clock, this core's clock
   * - ``xrst_n``
     - in
     - 1
     - ``xclk``
     - exchange reset from the top's reset request, already synchronous to
       ``xclk``
   * - ``crst_n``
     - in
     - 1
     - raw
     - core reset, synchronized inside with two ``cclk`` flops
   * - ``wr_valid``, ``wr_ready``, ``wr_data``, ``wr_tag``
     - in, out, in, in
     - 1, 1, 120, 16
     - ``cclk``
     - write port, word bits 119 to 0
   * - ``rq_valid``, ``rq_ready``, ``rq_rect``
     - in, out, in
     - 1, 1, 26
     - ``cclk``
     - read request port
   * - ``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_last``
     - out, in, out, out
     - 1, 1, 120, 1
     - ``cclk``
     - read data port, word bits 119 to 0
   * - ``rd_restart``
     - out
     - 1
     - ``cclk``
     - first open cycle after an exchange reset
   * - ``{g}_wr_valid``
     - out
     - 1
     - ``xclk``
     - write request valid
   * - ``{g}_wr_bank``
     - out
     - 2
     - ``xclk``
     - bank (0 to 2)
   * - ``{g}_wr_row``
     - out
     - 8
     - ``xclk``
     - bank row
   * - ``{g}_wr_data``
     - out
     - 120
     - ``xclk``
     - word bits 119 to 0
   * - ``{g}_wr_mark``
     - out
     - 1
     - ``xclk``
     - this request is a completion word
   * - ``{g}_wr_mark_kind``
     - out
     - 1
     - ``xclk``
     - kind of the mark: 0 reconstructed, 1 loop-filtered
   * - ``{g}_wr_mark_row``
     - out
     - 7
     - ``xclk``
     - superblock row of the mark
   * - ``{g}_wr_ready``
     - in
     - 3
     - ``xclk``
     - one per bank, high while the bank's held entry is empty
   * - ``{g}_rd_valid``
     - out
     - 1
     - ``xclk``
     - read request valid
   * - ``{g}_rd_bank``
     - out
     - 2
     - ``xclk``
     - bank (0 to 2)
   * - ``{g}_rd_row``
     - out
     - 8
     - ``xclk``
     - bank row
   * - ``{g}_rd_data``
     - in
     - 120
     - ``xclk``
     - read word, two cycles after the request
   * - ``{g}_done_recon``
     - in
     - 7
     - ``xclk``
     - done mark, reconstructed kind, of the side read through this gap
   * - ``{g}_done_filt``
     - in
     - 7
     - ``xclk``
     - done mark, loop-filtered kind
   * - ``{g}_done_valid``
     - in
     - 2
     - ``xclk``
     - the marks are valid: bit 0 reconstructed, bit 1 loop-filtered
   * - ``sb_pos_valid``
     - out
     - 1
     - ``xclk``
     - one-cycle pulse, a position is released
   * - ``sb_pos_row``
     - out
     - 7
     - ``xclk``
     - released position row
   * - ``sb_pos_col``
     - out
     - 5
     - ``xclk``
     - released position column
   * - ``sb_lim_hold``
     - in
     - 1
     - ``xclk``
     - an enabled neighbor has no valid position
   * - ``sb_lim_en``
     - in
     - 1
     - ``xclk``
     - at least one neighbor is enabled and valid
   * - ``sb_lim_row``
     - in
     - 7
     - ``xclk``
     - highest row this writer may write
   * - ``sb_stall``
     - out
     - 1
     - ``xclk``
     - the write controller's head register holds a data word waiting on
       the scoreboard
   * - ``sb_crst``
     - out
     - 1
     - ``xclk``
     - core reset, synchronized into ``xclk``
   * - ``sb_xreset``
     - out
     - 1
     - ``xclk``
     - the exchange side is in reset, entered after the core side has
       closed its ports
   * - ``sb_err_tag``
     - out
     - 1
     - ``xclk``
     - one-cycle pulse, a bad word was dropped
   * - ``sb_err_rect``
     - out
     - 1
     - ``xclk``
     - one-cycle pulse, a request error, once for each word returned as
       zeros
   * - ``sb_status``
     - out
     - 4
     - ``xclk``
     - registered exchange-side view: walker busy, rd FIFO empty, rq FIFO
       empty, wr FIFO empty (bits 3 to 0), each as STATUS_k [16:13] defines
       it
   * - ``sb_nbr_west``, ``sb_nbr_east``
     - in
     - 1, 1
     - static
     - a neighbor exists on that side, tied at the top
   * - ``sb_spare_in``
     - in
     - 4
     - ``xclk``
     - reserved for a metal-only change, read by nothing; tied low at the
       top by tie cells of each partition's own
   * - ``sb_spare_out``
     - out
     - 2
     - ``xclk``
     - reserved for a metal-only change, driven low from a tie cell; left
       open at the top
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - all
     - chains 0 and 1 on ``xclk``, 2 and 3 on ``cclk``

Every ``wb_``, ``eb_`` and ``sb_`` output of the partition but
``sb_spare_out``, and every core-side output, comes straight from a flop. The top drives the partition's
inputs from flops. ``scan_out`` is tied low in the RTL and is driven by the
chains once they are stitched. At the top, P0's ``wb_`` and P3's ``eb_``
inputs are tied low, including their ready, marks and mark valid bits, and
their outputs are left open. The top connects bits 119 to 0 of ``wr{k}_data``
and ``rd{k}_data`` to partition k.

Transfer rules
==============

Core ports
----------

The write, read request and read data ports are valid/ready interfaces on
the core's clock. A transfer takes place at a rising edge of ``cclk`` at
which valid and ready are both high. The source keeps valid high and the
payload stable until the transfer. Ready may rise or fall in any cycle. The
exchange follows this rule on the read data port, and the core must follow
it on the other two.

While the partition's core side is closed (see Resets in the specification),
``wr_ready`` and ``rq_ready`` are low and ``rd_valid`` is low, so no transfer
takes place.

Each accepted rectangle returns exactly C+1 words on the read data port, in
the order of the rectangles and of their rows, with ``rd_last`` high on the
last word of each rectangle. ``rd_data`` carries the aligned word.

``rd_restart`` is high for one core cycle after an exchange reset, including
the one at power-up, and it is not raised after a core reset alone.
``wr_ready`` and ``rq_ready`` stay low in that cycle and can rise in the
next one, after every port opening. From ``rd_restart`` on, the core may
withdraw or change a transfer that it offered before the reset, as an
exception to the rule above, and it then recovers as the specification's
Exchange reset alone describes.

Bank interface
--------------

These rules hold between a partition and the top, on ``xclk``.

* A write request is presented from the gap's request register with
  ``{g}_wr_valid`` high. It is taken at the first edge at which
  ``{g}_wr_ready`` of its bank is high, and the partition then loads its
  next request. The payload stays stable until then.
* A completion word is a write with ``{g}_wr_mark`` high and its kind and
  row on ``{g}_wr_mark_kind`` and ``{g}_wr_mark_row``.
* ``{g}_wr_mark`` is high only together with ``{g}_wr_valid``.
* A read request is presented for one cycle with ``{g}_rd_valid`` high. It
  is never refused. Its word appears on ``{g}_rd_data`` two ``xclk`` cycles
  later. No valid comes back, so the partition tracks its own reads.

Scoreboard interface
--------------------

``sb_pos_valid``, ``sb_err_tag`` and ``sb_err_rect`` are one-cycle pulses.
``sb_stall``, ``sb_crst``, ``sb_xreset`` and ``sb_status`` are levels,
sampled by the top each cycle. ``sb_lim_*`` are registered in the top and hold each writer's
limit as the specification's scoreboard rule defines it.

AHB-Lite
--------

A transfer starts in the address phase when ``hsel``, ``hready`` and
``htrans[1]`` (NONSEQ or SEQ) are high. The data phase follows in the next
``fclk`` cycle, in which ``hwdata`` is written or ``hrdata`` is driven.
IDLE and BUSY transfers do nothing. ``hresp`` is always OKAY. A read always
returns the whole word on ``hrdata``, from which the master takes the lanes
it asked for, and has no side effect.

``hreadyout`` is high except in the first two ``fclk`` cycles after
``frst_n`` rises, while the reset's 2-flop synchronizer still holds the
registers in reset. A transfer whose address phase is taken then gets one
wait state: ``hreadyout`` is low in the first cycle of its data phase, so
the data phase ends with the registers out of reset. A write then takes
effect, and a read returns the value after the reset. You can therefore
start a transfer in the first cycle after the reset.

A write narrower than a word updates only the byte lanes that ``hsize`` and
``haddr[1:0]`` select, from the same lanes of ``hwdata``. A byte write
selects lane ``haddr[1:0]``, and a halfword write lanes 1 and 0 or, with
``haddr[1]`` high, lanes 3 and 2 (``haddr[0]`` is ignored). A transfer size
above a word is taken as a word. The fields of each register below lie in
lanes 0 and 1, so a write that selects neither changes nothing, and APPLY and
SNAP start only on a write that selects lane 0.

Register map
============

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. A read
of an unmapped address returns 0, and a write to one is ignored. The Access
column holds for every field of a register unless its Fields entry gives
the field's own access. R means read only, and a write to such a register is
ignored. The Reset column gives the whole register after a fabric reset, and
the reset value of each field is named with the field.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - GEOM_SIZE
     - RW
     - 0x0000_1E44
     - [7:0] frame height in superblock rows, reset 68. [13:8] tile width
       in superblocks, reset 30
   * - 0x04
     - GEOM_START
     - RW
     - 0x0000_0F00
     - [6:0] start row, reset 0. [11:8] core enables, bit k for core k,
       reset 0xF
   * - 0x08
     - APPLY
     - W, R
     - 0
     - [0] written as 1 (W): copy GEOM_SIZE and GEOM_START into the
       exchange's shadow. Written as 0 it does nothing. [0] read (R): apply
       busy, reset 0
   * - 0x0C
     - SNAP
     - W, R
     - 0
     - [0] written as 1 (W): take a status snapshot. Written as 0 it does
       nothing. [1] (W): written as 1 together with [0] = 1, zero the stall
       counters and sticky errors once they are captured. It has no effect
       on its own and reads 0. [2] (W, added in release 1.2 by a metal-only
       change; the RTL holds it from release 1.3): written as 1 together
       with [0] = 1, zero the sticky errors
       of every STATUS_k once they are captured and leave the stall
       counters counting. With [1] it acts as [1]. It has no effect on its
       own and reads 0. [0] read (R): snapshot busy, reset 0
   * - 0x10
     - SHADOW
     - R
     - 0
     - geometry in effect at the last snapshot: [7:0] height, [13:8] width,
       [22:16] start row, [27:24] core enables, each reset 0
   * - 0x20 + 4k
     - STATUS_k
     - R
     - 0
     - [6:0] position row, [11:7] column, [12] position valid, [13] wr FIFO
       empty (no word in the wr FIFO or in the write controller's head
       register), [14] rq FIFO empty (no rectangle in the rq FIFO or held in
       the walker behind the one that it walks), [15] rd FIFO empty, [16]
       walker busy (the walker holds a rectangle), [17] core in reset,
       [18] distance error, [19] tag error, [20] request error, [21] column
       error, each reset 0
   * - 0x40 + 4k
     - STALL_k
     - R
     - 0
     - [31:0] stall counter of core k, saturating, reset 0
   * - 0x60 + 4k
     - MARKS_k
     - R
     - 0
     - applied done marks of the two strips that core k writes: [6:0] west
       reconstructed row, [7] its valid bit, [14:8] west loop-filtered row,
       [15] its valid bit, [22:16] east reconstructed row, [23] its valid
       bit, [30:24] east loop-filtered row, [31] its valid bit, each reset
       0. A row whose valid bit is clear reads 0. The west half of MARKS_0
       and the east half of MARKS_3 always read 0

APPLY and SNAP read busy from the write that starts the handshake until its
acknowledge has dropped again. SHADOW, STATUS_k, STALL_k and MARKS_k show the
last snapshot and read 0 after a fabric reset until the next snapshot
completes. Writes while a handshake is busy and reads during a snapshot are
given in Outcomes where requests meet.

To change the geometry, you write GEOM_SIZE and GEOM_START, write 1 to
APPLY, and poll APPLY until bit 0 reads 0. To read status, you write 1 (or
3, to clear, or 5, to clear the errors only) to SNAP, poll SNAP until bit 0
reads 0, and then read SHADOW, STATUS_k, STALL_k and MARKS_k. Software that
accumulates the stall counters over a frame and reads the errors after every
superblock row writes 5 after each row and 3 at the end of the frame.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - write and read to the same bank in the same cycle
     - The read wins and returns at its fixed latency. The write goes into
       that bank's held entry, ``{g}_wr_ready`` of the bank is low from the
       next cycle, and the held write is done in the next cycle in which no
       read hits the bank. Writes to the other banks go on meanwhile.
   * - returns from both gaps in one cycle
     - Cannot occur. The walker issues one word a cycle on one gap, and
       every read returns after exactly two cycles.
   * - read of a row still being written
     - The walker holds the word, and every word after it, until the done
       mark of its kind is valid and reaches its row. A word of a row whose completion
       word has been written into the SRAM returns the written data. A word
       of a kind written after that kind's completion word is not covered:
       the read may return the old or the new data.
   * - a position word and queued reads
     - The position reaches the scoreboard only after the core has taken
       ``rd_last`` of every rectangle accepted before it (stamp release). The data words
       behind it go on. Two position words can wait in the pending queue. A
       third waits in the write controller's head register, and the words
       behind it wait too.
   * - two position words in flight
     - They reach the scoreboard in the order in which they were accepted,
       each as a pulse of its own and each only once every rectangle
       accepted before it has been delivered. The later one replaces the
       earlier one's row and column.
   * - a position word and a data word in the same core cycle
     - Cannot occur. The write port takes one word per transfer, and words
       leave the wr FIFO in the order of acceptance. Data words accepted
       after a position word go on once it has entered the pending queue,
       so they can reach the SRAM before the position reaches the
       scoreboard.
   * - a position word and a rectangle accepted in the same core cycle
     - The rectangle counts ahead of the position word. The position is
       stamped with the request count that includes it, so it waits for
       that rectangle's ``rd_last`` too.
   * - a released position and a neighbor's write of a row that it frees
     - The write waits until the neighbor's registered limit has taken the
       new position. A limit that arrives late is lower than the true one
       and only stalls the writer.
   * - a position release of core k during core k's reset
     - The reset wins. The top holds core k's position-valid bit clear
       while ``sb_crst`` is high and does not take the position.
   * - a rectangle accepted in the cycle in which ``rq_ready`` falls at the
       127-rectangle limit
     - ``rq_ready`` comes from a flop, so a rectangle is taken at every edge
       at which ``rq_ready`` and ``rq_valid`` are both high. The rectangle
       taken at the last such edge is at most the 127th after the waiting
       position word, and it is returned like any other. ``rq_ready`` then
       stays low until the position word reaches the pending queue.
   * - ``rd_ready`` low while ``rd_restart`` is high
     - ``rd_restart`` does not wait for ``rd_ready``. It is high for one
       core cycle whatever ``rd_ready`` is, and ``rd_valid`` is low in that
       cycle, because no rectangle has been accepted since the ports closed.
   * - a transfer held valid while the ports are closed
     - No transfer takes place. The readies rise at the earliest one cycle
       after the ports open, so after an exchange reset the core sees
       ``rd_restart`` before any transfer and may withdraw the offer, which
       it must do for a data word or a rectangle that its recovery
       reorders. After a core reset alone the transfer is taken at the
       first edge at which its port is ready again.
   * - two writes to one word
     - The later one wins. Within one bank, a core's writes reach the SRAM
       in the order in which they were accepted on ``wr_*``, and a word
       always lies in one bank. Only one core writes each side.
   * - a write of a row the scoreboard does not allow
     - The word waits at the head of the write path, in the write
       controller's head register, ``sb_stall`` is high and the stall
       counter counts. Later words wait behind it in the wr FIFO, and
       ``wr_ready`` falls after ``FIFO_DEPTH`` + 1 words.
   * - request to an absent neighbor
     - C+1 zero words are returned with ``rd_last`` on the last, no gap
       request is made, and the request-error flag is set.
   * - a word past the plane or an offset past the strip
     - That word is returned as zeros (the other words of the rectangle as
       usual), and the request-error flag is set.
   * - a bad tag (word 192 to 254), or a data word for a strip with no
       neighbor
     - The word is accepted and dropped, and the tag-error flag is set.
   * - an apply during traffic
     - New core enables act on the scoreboard from the first ``xclk`` cycle
       after the shadow is loaded, and reach the partitions' limits one
       cycle later. A new start row is used only at the next reset that sets
       positions. Released columns are checked against the new
       tile width from the cycle after the load, and earlier columns are not
       checked again. The frame height changes nothing in the exchange.
   * - a snapshot during traffic
     - Every STATUS_k, STALL_k, MARKS_k and SHADOW value comes from one ``xclk``
       cycle. With the clear, every stall cycle and error event is counted
       exactly once, either in the captured values or after the clear. With
       [2] alone the same holds for the error events, and the stall counters
       go on from the captured values.
   * - a write to GEOM_SIZE or GEOM_START while APPLY is busy
     - The write is ignored and the register keeps its value. The apply in
       progress loads the geometry that the registers held at the write to
       APPLY.
   * - a write of 1 to APPLY while APPLY is busy
     - The write is ignored, and no second apply starts.
   * - a write of 1 to SNAP while SNAP is busy
     - The write is ignored together with its bits 1 and 2, so no second
       snapshot is taken and nothing is cleared.
   * - an apply and a snapshot in progress together
     - The two handshakes are independent, and their order is free. SHADOW
       shows the geometry before or after the apply's load, whichever is in
       effect in the snapshot's ``xclk`` cycle.
   * - a read of SHADOW, STATUS_k, STALL_k or MARKS_k while SNAP is busy
     - The read returns the previous snapshot until the fabric side takes
       the new one, and the new one after. All of them change in the same
       ``fclk`` cycle, but two reads can fall on either side of it, so read
       them once SNAP reads 0.
   * - a read of MARKS_k
     - It returns the marks applied in the snapshot's ``xclk`` cycle. A
       mark that is still pending then is not shown. The applied marks are
       kept through an exchange reset, so a snapshot taken after it shows
       the marks from which core k writes its rows again. A snapshot taken
       while core k's reset lasts shows the valid bits of both halves clear.
   * - a read of GEOM_SIZE or GEOM_START after a write to it
     - The read returns the written value, because the write takes effect
       in its data phase.
   * - ``xrst_n`` alone
     - Each core port closes once the partition has seen the reset, and no
       transfer is accepted until it opens again. The top resets only after
       every partition has closed, even after a pulse of one ``xclk``
       cycle. Every word and request in flight in the exchange is
       discarded, positions restart from the start row with their valid
       bits clear, pending marks are dropped, and the shadow returns to its
       reset values. The SRAM contents and the applied done marks are kept.
       Each partition raises ``rd_restart`` for one core cycle as its ports
       open, and nothing is replayed. An apply or a snapshot that meets the
       reset completes as given below.
   * - ``crst{k}_n`` alone
     - Partition k closes its ports, flushes its FIFOs, walker, pending
       queue and reads in flight, and opens again after the reset. The top
       clears core k's position-valid bit and the valid bits of the marks of
       the sides core k writes. The other partitions keep running, their writers wait
       for core k's next position, and their reads of core k's strips wait
       for its next completion words.
   * - ``crst{k}_n`` during an exchange reset
     - Partition k acknowledges the exchange reset on its own while it is
       held in its core reset. Its ports open only after both resets have
       ended, and it raises ``rd_restart`` as they open, because the close
       saw the exchange reset. The top applies the effects of both, so core
       k's position and the marks of the sides that it writes are not
       valid.
   * - ``xrst_n`` asserted again while every partition still acknowledges
       the previous reset
     - The top takes the new request as acknowledged at once and resets for
       as many ``xclk`` cycles as it sees ``xrst_n`` low. For a pulse that
       spans one rising edge that is one cycle, and the partitions see an
       ``xrst_n`` pulse of one or two cycles. Each partition holds the pulse
       for its core side until that side has seen it. No port is open then
       and the FIFOs are already flushed, so nothing is lost. Every port
       closes and reopens as after any exchange reset, with one
       ``rd_restart`` pulse a core.
   * - ``frst_n`` alone
     - The registers return to their reset values and the exchange keeps
       running with the geometry last applied. An apply cut by the reset
       either completes with the geometry written before it or leaves the
       shadow unchanged. It never loads reset values. A snapshot cut by the
       reset may already have cleared the stall counters and sticky errors
       in the exchange, all of them or none, and its values are then lost,
       since the fabric copies return to 0.
   * - ``xrst_n`` during an apply
     - The apply completes once. If its request reaches the exchange while
       the top is in reset, which includes an apply written while ``xrst_n``
       is held low, the shadow loads the written geometry in the first cycle
       after the top's reset has ended, and the acknowledge rises only then.
       If the load came before the top's reset, the shadow holds its reset
       values once the reset has passed. APPLY reads 1 until the acknowledge
       has dropped and 0 from then on. Write 1 to APPLY again once it reads
       0.
   * - ``xrst_n`` during a snapshot
     - The snapshot completes, and its held registers load once, because
       the exchange side of the snapshot handshake takes no exchange reset.
       Its STATUS_k, STALL_k and SHADOW values come from before or after the
       reset, and its MARKS_k values are the applied marks, which the reset
       keeps.

Core duties
===========

The exchange relies on each core to follow these rules. A core that breaks
them gets undefined data or can deadlock the exchange.

* Once out of its own reset, a core sends a position word ahead of any data
  word. Otherwise that data word can wait at the FIFO head on a neighbor
  whose writer waits for this core's position, which is queued behind it.
* Before asking for row R of a neighbor, a core posts a position of R-3 or
  higher. Otherwise its read waits for the neighbor's write of row R, which waits
  for this core's position.
* A core writes a kind's completion word (95 or 191) after every other word
  of that kind, row and strip.
* A core takes read data whether or not its write port is ready. A position
  word waits for the ``rd_last`` of every earlier rectangle, so a core whose
  ``rd_ready`` waits for ``wr_ready`` can deadlock the exchange.
* A core does not make its writes wait on reads of its own. While a
  position word waits in the wr FIFO, ``rq_ready`` falls once 126 or 127
  rectangles (which one is free) have been accepted after it, and rises
  again when the position word moves on.
* A core keeps valid and the payload stable on ``wr_*`` and ``rq_*`` until
  the transfer.
* After ``rd_restart``, a core posts again the last position that it had
  posted before its oldest rectangle whose ``rd_last`` it has not seen, or
  its last position if every rectangle is complete. It then reissues those
  rectangles in the order of its first requests, each after the position
  that preceded it, and writes again, for each strip and kind, every row
  after the applied mark that MARKS_k shows (every row of its ring where the
  mark is not valid). Software reads MARKS_k through a snapshot after the
  reset and passes it to the core.
