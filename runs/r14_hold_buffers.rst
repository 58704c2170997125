r14: the top's hold buffers from release 1.0 to 1.1
===================================================

The top's hold buffers went from 2,753 cells (172.5 µm², 6.24% of standard
cells) in the release 1.0 build to 3,409 cells (218.4 µm², 7.91%) in the
release 1.1 run r13 build, while its standard-cell area stayed at 2,765 and
2,762 µm². Both builds were compared from their final netlists, stage
reports and logs. Each hold buffer (``HOLD_BUFFER_PATTERN``) was traced
forward through buffers, and through logic where it feeds gates, to the
register, SRAM or partition pins it serves, and back to its launch points.
A buffer that serves several pins counts evenly against each of them. The
stage of each buffer comes from the stage databases (clock tree, global
route, ECO). OpenSTA 3.1.0 then timed the final netlist and SPEF of each
build at FF and SS, in function and in scan shift, with the project's
constraints. The clock-tree, repair and ECO scripts and the constraints are
the same in both source commits (9fd49e7 and 7e51390), so the difference
lies in the layouts and in the partition's timing view.

Where the buffers went
----------------------

The growth is all in the global-route repair. The clock-tree repair put in
fewer buffers in release 1.1, and the ECO stage added none in either build.

.. code-block:: text

   release 1.0  3_cts  Found 623 endpoints with hold violations.   Inserted 999 hold buffers.
                       (scan data pins)                            Inserted 172 hold buffers.
                4_grt  Found 45 endpoints with hold violations.    Inserted 1376 hold buffers.
                       Found 2 endpoints with hold violations.     Inserted 218 hold buffers.
   release 1.1  3_cts  Found 410 endpoints with hold violations.   Inserted 583 hold buffers.
                       (scan data pins)                            Inserted 44 hold buffers.
                4_grt  Found 349 endpoints with hold violations.   Inserted 2423 hold buffers.
                       430 endpoints meet hold too narrowly ...    Inserted 289 hold buffers.

Of the buffers in the final netlists, 1,158 (77.9 µm²) date from the clock
tree and 1,595 (94.6 µm²) from global route in release 1.0, against 697
(50.0 µm²) and 2,712 (168.4 µm²) in release 1.1. The new area sits on the
data pins of the bank arbiters' write registers (``held_data``), fed
straight from the partitions' ``eb_wr_data`` and ``wb_wr_data`` outputs,
and to a smaller degree on the scoreboard and exchange registers. The SRAM
write-data inputs took 17.8 µm² less. In release 1.1, 327 buffers
(22.1 µm²) sit on a partition's write-data or write-row net ahead of its
fan-out to the three arbiters and the SRAM's input mux, against 31 in
release 1.0, so their area is shared between the arbiter and SRAM rows
below.

.. list-table:: Hold buffers per end group, final netlists of the release 1.0 build and the release 1.1 run r13 build (area in µm²)
   :header-rows: 1

   * - end group
     - 1.0 count
     - 1.0 area
     - 1.1 count
     - 1.1 area
     - change
   * - bank arbiter write data (``held_data`` D)
     - 1,242
     - 73.7
     - 1,946
     - 121.2
     - +47.5
   * - scoreboard D
     - 26
     - 1.6
     - 183
     - 11.8
     - +10.2
   * - exchange registers D
     - 330
     - 21.7
     - 404
     - 26.0
     - +4.3
   * - bank arbiter write row (``held_row`` D)
     - 115
     - 6.8
     - 148
     - 9.2
     - +2.4
   * - edge return registers D
     - 2
     - 0.1
     - 43
     - 2.5
     - +2.4
   * - SRAM address and enables
     - 61
     - 4.1
     - 65
     - 4.3
     - +0.2
   * - resets, ``ahb_regs``, arbiter control D, ports
     - 14
     - 0.9
     - 6
     - 0.4
     - -0.6
   * - scan SI pins, all units
     - 99
     - 6.0
     - 53
     - 3.2
     - -2.8
   * - SRAM write data (``wd_in``)
     - 864
     - 57.6
     - 560
     - 39.8
     - -17.8
   * - total
     - 2,753
     - 172.5
     - 3,409
     - 218.4
     - +45.9

No single end took much. The ten ends that gained most gained 0.22 to
0.32 µm² each, as the growth is spread over many ends. By unit it
concentrates on the arbiters of ``g_edge[0].side_w.g_bank[0]`` (0 to 266
buffers, +15.7 µm²), ``g_edge[2].side_e.g_bank[2]`` (+10.1 µm²) and
``g_edge[2].side_w.g_bank[0]`` (+6.4 µm²), and on the SRAMs of
``g_edge[1].side_w.g_bank[0]`` and ``g_bank[2]`` (+10.7 and +10.6 µm²).

.. list-table:: Ends with the most added hold-buffer area, release 1.0 build against release 1.1 run r13 build (buffer shares)
   :header-rows: 1

   * - end
     - 1.0 cells / µm²
     - 1.1 cells / µm²
     - launch clocks of the buffered paths, capture clock
   * - ``scoreboard.stall_count[32]$_DFFE_PP_/D``
     - 0 / 0.00
     - 4.0 / 0.32
     - ``xclk`` (scoreboard, partition ``sb_stall``), ``fclk`` (``ahb_regs``), to ``xclk``
   * - ``exchange_regs.core_enable[1]$_DFFE_PP_/D``
     - 1.0 / 0.09
     - 4.5 / 0.39
     - ``xclk``, ``fclk`` (``ahb_regs``), to ``xclk``
   * - ``exchange_regs.snap_marks[120]$_DFF_P_/SI``
     - 0 / 0.00
     - 4.0 / 0.29
     - port ``scan_in[16]`` (``xclk`` budget), to ``xclk``
   * - ``exchange_regs.start_row[4]$_DFFE_PP_/D``
     - 1.0 / 0.09
     - 5.0 / 0.36
     - ``xclk``, ``fclk`` (``ahb_regs``), to ``xclk``
   * - ``g_edge[1].side_w.g_bank[0].bank.macro/wd_in[37]``
     - 0 / 0.00
     - 3.0 / 0.28
     - ``xclk`` (arbiter, partition 1 ``eb_wr_data``), to ``xclk``
   * - ``g_edge[1].side_w.g_bank[0].bank.macro/wd_in[0]``
     - 0 / 0.00
     - 3.0 / 0.28
     - ``xclk`` (arbiter, partition 1 ``eb_wr_data``), to ``xclk``
   * - ``exchange_regs.start_row[1]$_DFFE_PP_/D``
     - 1.0 / 0.09
     - 4.0 / 0.36
     - ``xclk``, ``fclk`` (``ahb_regs``), to ``xclk``
   * - ``scoreboard.stall_count[0]$_DFFE_PP_/D``
     - 0 / 0.00
     - 4.0 / 0.28
     - ``xclk`` (scoreboard, partition ``sb_stall``), ``fclk`` (``ahb_regs``), to ``xclk``
   * - ``g_edge[1].side_w.g_bank[0].bank.macro/wd_in[10]``
     - 0 / 0.00
     - 3.0 / 0.22
     - ``xclk`` (arbiter, partition 1 ``eb_wr_data``), to ``xclk``
   * - ``exchange_regs.frame_height[2]$_DFFE_PP_/D``
     - 3.0 / 0.23
     - 5.0 / 0.45
     - ``xclk``, ``fclk`` (``ahb_regs``), to ``xclk``

The ``fclk`` to ``xclk`` paths keep a hold check only in scan shift, where it
is the tightest check of two of the ends above in release 1.1.

Cause
-----

In release 1.1 the top's ``xclk`` tree clocks its own registers later, while
the four partitions' ``xclk`` pins moved less. At the clock-tree stage the
register mean rose from 223.6 to 247.0 ps at FF (379.7 to 419.6 ps at SS).
When the global-route repair started, the partition pins stood 119.3 to
134.0 ps before the register mean at FF, against 88.0 to 128.8 ps in
release 1.0:

.. code-block:: text

   1.0  4_grt_routed FF  clock xclk  registers  3191  insertion  208.1 to  246.9 ps  mean  227.8
   1.0  4_grt_routed FF  clock xclk  rxb_port   4 pins at   99.0 to  139.9 ps,  88.0 to 128.8 ps before the register mean
   1.1  4_grt_routed FF  clock xclk  registers  3200  insertion  234.0 to  258.8 ps  mean  248.7
   1.1  4_grt_routed FF  clock xclk  rxb_port   4 pins at  114.6 to  129.3 ps, 119.3 to 134.0 ps before the register mean

The final timing shows the same shift at each capturing unit. At FF the
late clock arrival of the ``held_data`` registers went from 219.8 to
235.0 ps, the scoreboard's from 207.6 to 229.6 ps, the exchange registers'
from 212.3 to 230.0 ps, and the edge return registers' from 211.7 to
230.9 ps. The early arrival at the partition pins went from 108.2, 82.8,
85.1 and 92.3 ps (partitions 0 to 3) to 95.1, 91.1, 91.4 and 96.0 ps. The
partitions' write data leave their pins as long after the pin's clock as
before, 164.1 against 164.4 ps on these paths in the view.

On the 2,304 ``held_data`` and ``held_row`` D pins, all launched inside a
partition, the hold check at FF in function binds. Their slack before the
buffers (final slack less the buffers' cell delays and less the CRPR credit)
fell from 62.1 to 42.4 ps on average, and 416 of them sit under the 15 ps
hold margin, against 95 in release 1.0. The clocks account for 11.9 ps of
that (capture 15.2 ps later, launch pin 3.3 ps later) and faster top-level
wires from the partition pin to the D pin for 8.2 ps. On the 759 of these
pins that carry no hold buffer in either build the wire takes 53.4 ps
against 60.8 ps, with the registers at the same distance from the pins
(85.0 and 85.5 µm on average). The partition 0 pin is the only one that
came earlier, which is why the arbiters that it feeds at
``g_edge[0].side_w`` gained most. Their window shrank by 26 to 32 ps. On
their tightest paths the scoreboard's D pins lost 4.8 ps (22.7 to 17.9 ps on
average, 73 under the margin against 10), mostly as skew between scoreboard
registers (3.7 ps). The exchange registers' D pins lost 4.9 ps (12.7 to
7.8 ps) through faster data paths (6.2 ps), as their launch and capture
clocks moved together.

The SRAM write-data inputs went the other way. Their hold need follows how
far ahead of the registers each SRAM clock pin was hung. In release 1.0 the
SRAM of ``g_edge[1].side_e.g_bank[1]`` was hung after the register mean
(6.9 ps at FF, 19.4 ps at SS) and took 370 buffers (27.2 µm²), all but
0.3 µm² of them in the clock-tree repair. In release 1.1 every SRAM pin
stood 9.1 to 61.7 ps ahead at FF. The two that stood closest to the mean
(7.2 and 9.5 ps at FF in the tree log, ``g_edge[1].side_w`` banks 0 and 2)
took the largest SRAM shares of that build.

The data support one cause for the later top registers, but do not prove
it. The flow's tree script has the builder balance each partition pin by
the insertion delay in the partition's timing view. The release 1.1 view gives 11.4 ps
more minimum ``xclk`` insertion at FF (97.97 to 109.36 ps, first table entry)
and 18.7 ps more at SS, and 3.6 and 3.5 ps more maximum insertion. The
partition's own ``xclk`` tree came out tighter, with registers at 115.9 to
129.9 ps against 103.0 to 125.5 ps at FF. At the clock-tree stage the top's
registers moved 23.4 ps at FF and 39.9 ps at SS, which comes within 3 to
6 ps of the partition pins' own shift (8.9 and 15.1 ps, middle of range)
plus the larger minimum insertion. The view's write-data arcs grew by
4.7 to 5.0 ps in their first table entry and by 0.3 ps on the timed paths,
so the paths from the partitions' port registers into the top lost the
difference.

What was not checked
--------------------

* The timing seen by each stage's repair was not rerun. The figures above
  come from the final netlists and SPEF, so they show the direction and size
  of the shift, not the repair's own slacks. In release 1.0, for example,
  686 ``held_data`` pins carry a buffer, but only 80 of them sit under the
  margin in final timing.
* Whether the repair credits CRPR was not confirmed. The slacks before the
  buffers above leave the credit out.
* The tree builder's choice of insertion value from the partition view was
  not traced, and no top was rebuilt with the release 1.0 view. The spare
  flops on the top's trees (9 on ``xclk``, 2 on ``fclk``) were not ruled out
  as a contributor.
* Why the partition's earliest ``xclk`` registers came later was not traced.
  Its netlist gained spare cells and spare ports, and its scan enable now
  drives 32 pins a buffer instead of 24. Which of these tightened its tree
  is open.
* Why the top's write-data wires are faster was not traced (routing layers
  and wire RC were not compared).
* The SS corner and scan shift were timed as well. FF in function is the
  tightest check on every buffered pin but 11 scan SI pins (SS) and 15 to
  17 pins (scan shift) in each build. The ``fclk`` to ``xclk`` shift paths
  into the exchange registers did not lose slack (9.3 to 10.8 ps on
  average).
* The data pins behind a buffer chain alone number 976 and 1,324. The r12
  record ("r12: spare cells and spare ports", Figures) gives 1,386 for the
  same layout, and the difference in counting was not traced.
