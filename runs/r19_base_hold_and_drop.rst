r19: the base top's hold buffers, static drop and fclk tree, r16 against r18
============================================================================

Two figures of the base top moved from release 1.2 (run r16) to release 1.3
(run r18) without a traced cause: hold buffers from 7.91% to 8.32% of
standard-cell area, static drop from 0.80% / 0.88% to 0.92% / 0.97%
(VDD / VSS), and ``fclk`` insertion from 189.5 to 200.2 ps. Both were
analysed read-only from routed databases. No layout was rebuilt.

The r18 figures come from the release 1.3 build and its sign-off reports.
No database of the r16 run itself was kept. The r16 figures come from a
checkout of commit 5f0a7d3 (release 1.2), whose ``make gds-rxb_top``
rebuilt release 1.1's top. Its final DEF has the digest
0ffbc5ac...2516, the same as run r16's start. That is release 1.1's
layout before the metal-only change. The change adds 7 spare cells and
reroutes 23 nets. According to "r16: release 1.2 sign-off from a clean
checkout" (Figures), it moves no clock-tree cell, and the hold-buffer share
stays at 7.91%. No sign-off reports of r16 exist apart from the figures
quoted in the sign-off excerpts at tag v1.2, so the drop at r16 is known
only at its two worst points.

Each hold buffer (``^hold(_chain)?[0-9]+$``) in ``final.v`` was traced
forward through buffers and gates to the register, SRAM, partition or port
pins it serves. A buffer that serves several pins counts evenly against
each of them, as in run r14. Buffers still present in ``3_cts.def`` are
counted as clock-tree stage buffers. Clock arrivals and SRAM-pin slacks
were timed with ``final.odb``, ``final.spef`` and
``constraints/rxb_top.func.sdc`` in function mode at FF and SS. The
register means from this timing equal the flow's ``final.rpt`` (219.2 /
374.9 ps in r16, 206.7 / 355.0 ps in r18).

M1: hold buffers
----------------

Most of the growth is in buffers inserted at the clock-tree stage on SRAM
inputs. Across all ends the top took 247 more buffers (+12.3 µm²). The SRAM
inputs took 317 more (+17.7 µm²), 255 of them (+16.9 µm²) at bank group 0
(taken here as ``g_edge[0]``, and groups 1 and 2 as ``g_edge[1]`` and
``g_edge[2]``). The bank arbiters' ``held_data`` registers took 176 fewer
(-12.4 µm²), most of them at bank group 2 (-148, -9.9 µm²). The clock-tree repair kept 1,211
buffers (79.8 µm²) in r18, against 697 (50.0 µm²) in r16. Of these, 828
(54.1 µm²) sit on SRAM inputs in r18, against 300 (23.5 µm²) in r16.

.. list-table:: Hold buffers by end group, final netlists, r16 against r18 (buffer shares, area in µm²)
   :header-rows: 1

   * - end group
     - r16 count
     - r16 area
     - r18 count
     - r18 area
     - change
   * - bank group 0 SRAM write data (``wd_in``)
     - 107.3
     - 6.48
     - 340.3
     - 21.93
     - +15.45
   * - bank group 0 SRAM address and enables
     - 2.1
     - 0.13
     - 24.2
     - 1.53
     - +1.40
   * - bank group 1 SRAM write data
     - 361.0
     - 27.32
     - 435.0
     - 29.16
     - +1.84
   * - bank group 1 SRAM address and enables
     - 41.4
     - 2.82
     - 30.7
     - 2.06
     - -0.76
   * - bank group 2 SRAM write data
     - 73.6
     - 4.66
     - 87.7
     - 5.31
     - +0.65
   * - bank group 2 SRAM address and enables
     - 19.3
     - 1.14
     - 4.3
     - 0.26
     - -0.88
   * - bank group 0 arbiter ``held_data`` D
     - 596.7
     - 36.94
     - 544.7
     - 32.03
     - -4.91
   * - bank group 1 arbiter ``held_data`` D
     - 699.0
     - 44.34
     - 723.0
     - 46.76
     - +2.42
   * - bank group 2 arbiter ``held_data`` D
     - 669.4
     - 41.23
     - 521.3
     - 31.35
     - -9.88
   * - arbiter ``held_row`` D, groups 0 / 1 / 2
     - 44.9 / 49.7 / 55.7
     - 2.78 / 3.24 / 3.38
     - 43.0 / 50.3 / 40.7
     - 2.51 / 3.37 / 2.46
     - -1.06
   * - edge return registers D, groups 0 / 1 / 2
     - 2.0 / 0.8 / 41.0
     - 0.12 / 0.05 / 2.39
     - 1.6 / 49.0 / 40.2
     - 0.10 / 2.87 / 2.41
     - +2.82
   * - exchange registers D
     - 403.5
     - 25.98
     - 483.6
     - 31.13
     - +5.15
   * - scoreboard D
     - 183.0
     - 11.81
     - 153.9
     - 10.36
     - -1.45
   * - scan SI pins, all units
     - 51.0
     - 3.11
     - 74.6
     - 4.62
     - +1.51
   * - partition pins
     - 2.0
     - 0.12
     - 3.2
     - 0.22
     - +0.10
   * - ``ahb_regs``, resets, arbiter control, ports
     - 5.6
     - 0.35
     - 4.6
     - 0.27
     - -0.08
   * - total
     - 3,409
     - 218.4
     - 3,656
     - 230.7
     - +12.3

These totals match the flow's ``final.rpt`` (3,409 / 218.4 µm² and
3,656 / 230.7 µm²).

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

The flow's reports give the SRAM clock pins against the register mean:

.. code-block:: text

   r16 3_cts  FF  clock xclk  registers  3200  insertion  237.3 to  258.1 ps  mean  247.0  skew  20.8 ps
   r16 3_cts  FF  clock xclk  fakeram_256x128   18 pins at  185.4 to  237.9 ps,   9.1 to  61.7 ps before the register mean
   r18 3_cts  FF  clock xclk  registers  3200  insertion  220.5 to  247.9 ps  mean  230.9  skew  27.5 ps
   r18 3_cts  FF  clock xclk  fakeram_256x128   18 pins at  174.0 to  223.8 ps,   7.1 to  56.9 ps before the register mean
   r16 final  FF  clock xclk  fakeram_256x128   18 pins at  168.9 to  189.4 ps,  29.8 to  50.3 ps before the register mean
   r18 final  FF  clock xclk  fakeram_256x128   18 pins at  161.3 to  174.0 ps,  32.7 to  45.5 ps before the register mean
   r16 final  SS  clock xclk  fakeram_256x128   18 pins at  304.9 to  341.5 ps,  33.4 to  70.0 ps before the register mean
   r18 final  SS  clock xclk  fakeram_256x128   18 pins at  291.7 to  331.9 ps,  23.1 to  63.4 ps before the register mean

The mean register arrival for ``xclk`` was 247.0 ps at the clock-tree stage
and 219.2 ps at final in r16, against 230.9 and 206.7 ps in r18 (FF). At SS
it was 419.6 and 374.9 ps in r16, against 392.6 and 355.0 ps in r18.

The tree script prints, for each SRAM, how many delay buffers it put in
and how early the pin hangs at that moment. The clock-tree repair works to
these figures. Bank group 0:

.. code-block:: text

   r16 clock: g_edge\[0\].side_e.g_bank\[1\].bank.macro on clknet_4_0__f_xclk with 1 delay buffers, FF 31.6 ps before the register mean, SS 39.7 ps before the register mean
   r16 clock: g_edge\[0\].side_w.g_bank\[2\].bank.macro on clknet_leaf_4_xclk with 1 delay buffers, FF 24.3 ps before the register mean, SS 45.4 ps before the register mean
   r18 clock: g_edge\[0\].side_e.g_bank\[1\].bank.macro on clknet_3_1_0_xclk with 1 delay buffers, FF 24.6 ps before the register mean, SS 49.9 ps before the register mean
   r18 clock: g_edge\[0\].side_e.g_bank\[2\].bank.macro on clknet_3_0_0_xclk with 1 delay buffers, FF 21.0 ps before the register mean, SS 44.2 ps before the register mean
   r18 clock: g_edge\[0\].side_w.g_bank\[2\].bank.macro on clknet_3_0_0_xclk with 1 delay buffers, FF 8.4 ps before the register mean, SS 30.0 ps before the register mean
   r18 clock: at FF the buffer at the tap takes 56.2 ps, one more in the chain 4.7 ps   (r16: 48.8 and 7.1 ps)

.. list-table:: Bank group 0 SRAMs: offset at FF before the register mean at the clock-tree stage (tree log) and at final (own timing), hold-buffer share on the SRAM's inputs, worst final write-data hold slack at FF and setup slack at SS (ps)
   :header-rows: 1

   * - SRAM (``g_edge[0]``)
     - r16 tree / final
     - r16 buffers
     - r16 hold FF / setup SS
     - r18 tree / final
     - r18 buffers
     - r18 hold FF / setup SS
   * - ``side_e.g_bank[0]``
     - 43.4 / 37.5 (5 delay)
     - 41.0
     - 23.8 / 223.8
     - 42.9 / 40.1 (2 delay)
     - 2.1
     - 37.1 / 222.5
   * - ``side_e.g_bank[1]``
     - 31.6 / 35.0 (1)
     - 8.0
     - 24.1 / 248.7
     - 24.6 / 41.6 (1)
     - 121.2
     - 44.0 / 206.4
   * - ``side_e.g_bank[2]``
     - 35.1 / 50.3 (1)
     - 0
     - 41.2 / 191.0
     - 21.0 / 35.5 (1)
     - 111.1
     - 39.6 / 214.9
   * - ``side_w.g_bank[0]``
     - 41.7 / 37.7 (5)
     - 55.0
     - 23.6 / 189.1
     - 45.7 / 41.5 (2)
     - 0
     - 38.5 / 238.5
   * - ``side_w.g_bank[1]``
     - 31.8 / 35.6 (1)
     - 2.2
     - 25.6 / 285.3
     - 34.7 / 44.9 (1)
     - 0
     - 34.1 / 236.9
   * - ``side_w.g_bank[2]``
     - 24.3 / 46.1 (1)
     - 3.2
     - 38.7 / 167.6
     - 8.4 / 35.5 (1)
     - 130.0
     - 53.5 / 171.0

At final, the bank group 0 clock pins arrive at 168.9 to 184.2 ps at FF
and 304.9 to 330.5 ps at SS in r16, against 161.8 to 171.3 ps and 291.7 to
305.3 ps in r18. At SS they stand 44.3 to 70.0 ps before the register mean
in r16 and 49.7 to 63.4 ps in r18.

In r18, three bank group 0 SRAMs hung 8.4 to 24.6 ps ahead when the tree
was built, and together they took 362 chains. The same pattern holds
across the top. Seven SRAMs in r18 hung 5.8 to 24.6 ps ahead at FF, and
they carry 874 of the 922 SRAM-input buffers (80 to 154 each). The eleven
SRAMs hung 33.6 to 58.3 ps ahead carry 0 to 18 each. All seven carry one
delay buffer, the fewest that the script puts in. Therefore their taps
alone made them late. The tree script aims at the register mean less 30 ps
at FF. It takes the tap and chain length whose predicted arrival comes
closest at both corners without passing the aim at FF. For these seven the
arrival came 5 to 24 ps after the aim. No record says why. In r16 only two
SRAMs hung under 10 ps ahead at FF (``g_edge[1].side_w`` banks 0 and 2, 7.2
and 9.5 ps), and they carry 322 of the 605 SRAM-input buffers.

After the clock-tree stage the SRAM pins move further ahead. At final they
stand 32.7 to 45.5 ps before the register mean at FF in r18. Padded inputs
therefore finish with spare hold slack: 53.5 ps on
``g_edge[0].side_w.g_bank[2]``, whose pin went from 8.4 ps ahead at the
clock-tree stage to 35.5 ps ahead at final. The tightest SRAM write-data
hold slack at final is +12.9 ps in r18 (``g_edge[1].side_e.g_bank[1]``)
and +21.9 ps in r16 (``g_edge[1].side_e.g_bank[2]``). Both are estimates,
because they rest on the SRAM's typical-only model.

Hold before repair
~~~~~~~~~~~~~~~~~~

The per-path slack before repair is not reported. The stage reports and the
repair logs give the worst and total figures:

.. code-block:: text

   r16 3_cts_built FF       hold  worst    -31.15 ps  total    -1251.3 ps
   r16 3_cts_built FF_shift hold  worst    -84.36 ps  total    -1953.9 ps
   r18 3_cts_built FF       hold  worst    -39.72 ps  total     -571.4 ps
   r18 3_cts_built FF_shift hold  worst    -65.02 ps  total    -1425.6 ps
   r16 3_cts  [INFO RSZ-0046] Found 410 endpoints with hold violations.   0 | ... | -100.743 | -1789.091 | exchange_regs.snap_sync.stage1$_DFF_P_/D
                [INFO RSZ-0032] Inserted 583 hold buffers.
   r18 3_cts  [INFO RSZ-0046] Found 778 endpoints with hold violations.   0 | ... |  -77.848 | -1096.687 | exchange_regs.snap_sync.stage1$_DFF_P_/D
                [INFO RSZ-0032] Inserted 1100 hold buffers.
   r16 4_grt  Found 349 endpoints ... Inserted 2423 hold buffers; 430 endpoints meet hold too narrowly ... Inserted 289
   r18 4_grt  Found 218 endpoints ... Inserted 2185 hold buffers; 347 endpoints meet hold too narrowly ... Inserted 243

The clock-tree repair in r18 found almost twice as many failing ends (778
against 410) but a smaller total shortfall. It padded many ends by a few
ps. Of the 1,211 clock-tree-stage buffers left at final in r18, 828 sit on
SRAM inputs. The
global-route repair then had fewer ends to fix in r18 (218 against 349).
The worst FF hold at the built tree is the same path in both builds
(``exchange_regs.snap_sync.stage1`` D, a synchronizer input).

Offset for the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~

For the fast grade (``xclk`` 765.228 ps), ``CTS_SRAM_OFFSET`` = {FF 40 SS 70} is
recommended, up from {FF 30 SS 55}. The reasons, in numbers:

* Hold does not depend on the period. ``constraints/rxb_top_fast.func.sdc``
  keeps the 10 ps hold uncertainty and the derates of the base grade, so
  the SRAM inputs need the same hold delay at either grade. In r18, the
  SRAMs hung at least 33.6 ps ahead at FF when the tree was built carry
  0 to 18 chains each. Those hung 5.8 to 24.6 ps ahead carry 80 to 154.
  Aiming 10 ps further ahead gives the script room for its prediction
  error (up to 24 ps late in r18).
* Hold chains on SRAM inputs slow the same inputs at SS. In r16, one of the
  two SRAMs with the most chains (``g_edge[1].side_w.g_bank[0]``, 160
  buffers, hung 7.2 ps ahead) has the worst SRAM write-data setup slack, +59.6 ps at SS
  (estimate). At the fast period, with 76.5 ps less period and 2.3 ps
  less setup uncertainty, that path would be at about -14.6 ps.
* The cost at SS is setup into the SRAM inputs. In r18 the worst SRAM-input
  setup at SS is +130.5 ps (address, ``g_edge[1].side_e.g_bank[2]``,
  estimate), which is about +56.3 ps at the fast period with the present
  offset. Another 15 ps at SS leaves about +41 ps, above the 15 ps setup
  margin. Paths from the SRAM outputs gain the same 15 ps: from +230.3 ps
  (r18), about +156 ps at the fast period, to +171 ps.
* SS is raised with FF at about the present ratio of 1.8 (55 / 30). The
  delay of the tap buffer alone differs by 1.9 times between the corners
  (56.2 and 108.6 ps in r18), so the script cannot move the pin at FF
  alone.

An offset does not help SRAMs that a single delay buffer already makes
late. For the seven r18 SRAMs with one delay buffer, only an earlier tap
removes their chains.

M2: static drop
---------------

The static drop's worst VDD point is the same in both builds, the pin
channel of bank group 1, 1.1 µm apart (r16 5.58 mV at ``rebuffer1558``
(273.186, 111.51), r18 6.46 mV at ``_18518_`` (273.294, 112.59)). The
worst VSS point in r18 is ``clkbuf_leaf_9_xclk`` (399.06, 125.82) in bank
group 2's pin channel. The r16 VSS point was ``_15678_`` (454.464, 51.84).

The r18 solver's input draws 129.44 mW from VDD: 98.11 mW in the 18 SRAMs
(5.39 to 5.57 mW each), 23.61 mW in the four partitions (5.901 mW each) and
7.7 mW in the top's standard cells. The SRAM figures rest on the kit's
typical-only SRAM model, so they and every drop figure are estimates.
To separate the two sources, the r18 solver input was run again with every
instance but the SRAMs set to zero power (same grid, sources and layer
resistances). The solver is linear, so what is left at each node comes
from the standard cells and the partitions:

.. list-table:: r18 drop at the worst points, split by source (mV)
   :header-rows: 1

   * - point
     - whole
     - SRAMs alone
     - standard cells and partitions
   * - VDD worst, ``_18518_`` (273.3, 112.6)
     - 6.46
     - 4.23
     - 2.23
   * - VSS worst, ``clkbuf_leaf_9_xclk`` (399.1, 125.8)
     - 6.77
     - 2.92
     - 3.85
   * - r16's VSS point, (454.4, 51.8), in r18
     - 5.62
     - 2.74
     - 2.88
   * - worst node of the SRAM-only run, ``g_edge[1].side_w.g_bank[1]`` pin (292.7, 91.3)
     - 5.51 VDD / 5.42 VSS
     - 5.26 / 5.23
     - 0.25 / 0.19

The SRAMs set the floor, 0.75% on either supply when run alone. The
standard cells decide where the worst point falls. On VSS the worst point
comes from a cluster of clock cells. Within ±10 µm of (399.1, 125.8), r18
places 7 SRAM clock delay buffers (84 µW, three of them ``BUFx2`` at
20.2 to 21.0 µW each, within 3.4 µm), 14 ``xclk`` tree buffers (63 µW,
``clkbuf_leaf_9_xclk`` 25.6 µW at the node itself), 134 hold buffers
(10 µW) and 641 other cells (179 µW). The same window in r16 held 5 SRAM
clock delay buffers, 12 tree buffers, 148 hold buffers and 556 other
cells. The r18 tree hangs more delay buffers on bank group 2: 15 against
13 for ``g_edge[2]`` (tree log). On VDD the worst point has 78 µW of
``xclk`` tree buffers within ±10 µm (``clkbuf_5_1__f_xclk`` 34.8 µW, the
largest standard-cell draw on the top, and ``clkbuf_leaf_8_xclk``
21.9 µW), 42 µW of hold buffers and 124 µW in 560 other cells. In r16 the
window held 11 tree buffers and 631 other cells.

.. code-block:: text

   r18 VDD  Worstcase IR drop: 6.46e-03 V  Percentage drop  : 0.92 %
   r18 VDD, SRAMs alone  Worstcase IR drop: 5.26e-03 V  Percentage drop  : 0.75 %
   r18 VSS, SRAMs alone  Worstcase IR drop: 5.23e-03 V  Percentage drop  : 0.75 %

M2: fclk tree
-------------

The ``fclk`` tree went one level deeper, and its root moved from the
middle of the fenced channel to the port. The fence region ``fabric`` is
the same box in both builds, x 0.5 to 9.5 µm, y 0.5 to 182.4 µm (the west
channel). Its group held 1,086 cells after placement in r16 and 1,343 in
r18. The ``fclk`` port is at (0.10, 5.05) µm in both.

.. list-table:: fclk tree, final databases
   :header-rows: 1

   * - figure
     - r16
     - r18
   * - sinks (``SDFHx1``, all inside the fence)
     - 442
     - 443
   * - sink y range / mean (µm)
     - 12.2 to 181.4 / 123.8
     - 5.7 to 180.9 / 128.9
   * - tree buffers (x12 / x8 / x4), and the ``ahb_regs.read_gate`` clock gate
     - 18 (12 / 5 / 1) and 1
     - 23 (7 / 14 / 2) and 1
   * - buffer levels to the sinks, ungated / behind the gate
     - 4 / 4 (442 sinks at 4 levels)
     - 4 / 5 (372 behind the gate)
   * - root buffer ``clkbuf_0_fclk`` at
     - (3.78, 108.0)
     - (0.65, 4.86)
   * - mean insertion, FF / SS (flow's ``final.rpt``)
     - 97.4 / 172.5 ps
     - 107.4 / 181.2 ps
   * - insertion / skew at SS (own check, flat)
     - 189.5 / 10.3 ps
     - 200.2 / 14.3 ps

In r16 the root stood about 103 µm north of the port, near the middle of the sinks,
and fed the clock gate directly. In r18 the root stands at the port. A
``BUFx12`` at (2.86, 114.2) carries the clock up the channel to the gate at
(4.86, 128.8), so the 372 gated registers sit one buffer deeper. The
registers also moved 5 µm north on average. The extra level is consistent with
the 8.7 to 10.0 ps rise at final in the flow's report, but its delay was
not measured alone. The fenced read data
mux (group +257 cells) is a likely reason why the root was placed
differently, but this was not shown.

What was not checked
--------------------

* The r16 run's own databases were not kept. The r16 figures come from
  release 1.1's top rebuilt to the same DEF digest, without the metal-only
  change. No IR reports of r16 exist, so its drop was not split by source.
  The r16 windows above compare cells only, not currents.
* Hold slack per path before the repair was not measured. Only the worst
  and total figures of ``3_cts_built.rpt`` and the repair logs are quoted.
  The repair's own timing was not rerun.
* The reason why seven r18 SRAMs came 5 to 24 ps after the script's aim
  with one delay buffer was not traced. The taps' arrivals and the
  script's predictions were not printed.
* The recommended {FF 40 SS 70} was not tried in a build. The fast-grade
  slacks above are the r18 base slacks shifted by the period and
  uncertainty change, not timed on a fast-grade layout. All SRAM path
  slacks rest on the typical-only SRAM model and are estimates.
* The drop was split only into SRAMs and the rest. The partitions' own
  currents were not separated from the top's standard cells.
* Why the ``fclk`` root moved to the port was not traced to the tree
  builder's choices.
