r10: reset recovery, ECO stage and re-closure of both levels
=============================================================

The RTL changed after freeze for review rows F1, F3, F4, F10 and F11: done
marks kept through an exchange reset, no replay, ``rd_restart`` and
MARKS_k, position-valid bits cleared by the exchange reset, positions
released on delivery, the 127-rectangle stamp limit, and readies that rise
one cycle after ``rd_restart``. Both levels were then built again from
synthesis with the new ECO stage (``6_eco``) and judged with the sign-off
command's layout checks (``--only``, without the bench, coverage and
mutants, which ran apart). These runs were made on 4 to 6 router threads;
the release run (r11) repeats them on 8.

Partition
---------

The first build of the changed partition missed setup and its hold budget
at global route:

.. code-block:: text

   4_grt      SS       setup worst    -19.45 ps  total      -19.4 ps
   4_grt      hold buffers 3554, 233.7 um2 of 2712.1 um2 standard cells (8.62%, budget 8%)

Most hold buffers sat on scan inputs of the FIFO entries (wr FIFO 1,100,
rd FIFO 855), where a chain stitched by location passed from one entry's
gated clock tree to another's at nearly every flop. The stitch now keeps
the flops of one clock gate together, in their order along the serpentine,
and the same run needed 4.02%.

The setup misses were the core-side outputs. ``rd_restart`` came first from
the reset controller in the middle of the column, 100 µm from its south pin
(154 ps clock-to-output against about 180 ps of budget). It moved into the
read port, but global placement still left its register at y = 100 µm,
between the logic that feeds it and its scan neighbors, and the partition
ended at -2.5 ps. Registers of core-side outputs farther than 20 µm from
their pins now move beside them after the timing-driven placement (three
moved: ``rd_last``, ``rd_restart``, ``rq_ready``).

The changed RTL also grew the die past its goal of 4,050 µm², because the
floorplan solved the column again from the cell area (4,154 µm² with a
12-entry copy of the FIFO's stamps). The stamp limit now reads the FIFO's
own entries, and the column keeps its frozen core of 21.816 × 175.77 µm
(58.4% of it filled at the floorplan).

.. list-table::
   :header-rows: 1

   * - partition
     - first build
     - last build
   * - synthesized cells
     - 9,746
     - 9,512
   * - setup SS at global route (flow)
     - -19.45 ps
     - +11.52 ps
   * - setup SS after ``6_eco`` (flow)
     - not reached
     - +5.76 ps
   * - setup SS (sign-off)
     - not run
     - +11.3 ps
   * - hold FF (sign-off)
     - not run
     - +4.3 ps
   * - hold buffers
     - 8.62% at global route
     - 4.33%
   * - die
     - 4,154 µm² (solved again)
     - 4,049.2 µm² (frozen)

The sign-off's layout checks on the last build passed all 22 that ran
(``--only design,size,equiv,rtl,structure,crossings,placement,grid,routing,
power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,goals``).

Supply pins (F9)
----------------

The top's IR analysis feeds a hardened block's current in at the middle of
each of its pin shapes. With one M5 pin per strap, a quarter of a
partition's current entered through one point of each strap, and the
partition centres were the worst points of the top (17.4 mV on VSS). Each M5
supply pin is now cut into 5.4 µm pieces, one for each M6 pair of the top,
and the top's floorplan stops if a piece takes no via. Judged on the r09
netlists with only this change:

.. list-table::
   :header-rows: 1

   * - static drop
     - r09
     - pins in pieces
   * - top, VDD
     - 1.889%
     - 0.935%
   * - top, VSS
     - 2.485%
     - 1.017%
   * - partition, VDD / VSS
     - 0.229% / 0.250%
     - 0.229% / 0.250%

The worst point of the top moved to its own cells in gap 2.

Top
---

On the changed RTL the top first failed two layout checks. The sign-off
read 42 scan-enable pins over the 0.32 ns slew limit (up to 0.43 ns on a
220 µm branch), which the flow never saw, because case analysis holds
``scan_en`` and the timer computes no slew on held nets. The ECO stage now
also counts and repairs limits with ``scan_en`` free (88 misses before, 0
after). One gate of the fabric register's write logic then stood east of
partition 0, and its net back over the partition read 0.39 ns; the logic
that feeds only the fabric registers now joins their fence in the west
channel. The snapshot of MARKS_k needed its crossing entry.

.. list-table::
   :header-rows: 1

   * - top
     - first build
     - last build
   * - setup SS (sign-off)
     - +27.2 ps
     - +27.3 ps
   * - hold FF (sign-off)
     - +7.6 ps
     - +5.4 ps
   * - slew misses (sign-off, SS)
     - 42
     - 0
   * - hold buffers (flow)
     - 4.76%
     - 7.67%

The fence packed the AHB-Lite logic beside its ports, and the inputs'
hold padding took the hold buffers from 4.76% to 7.67% of the top's 10%.

ECO stage (F8)
--------------

``6_eco`` left both signed-off r08 and r09 layouts unchanged (nothing under
its margins of 5 ps setup and 2 ps hold). With raised margins it added 19
hold buffers at the top (FF hold 7.0 to 9.0 ps) and mended one setup and
one hold end in the partition, each rerouted without a router or antenna
violation, in 11 to 15 s. On the changed partition it took setup from
-5.51 ps to -2.46 ps by sizing, which was not enough: the cause was the
register's place, mended in placement as described above.

Flat timing
-----------

The own flat-timing check then missed setup at SS by 1.7 ps on the write
ports' inputs, with both levels passing alone:

.. code-block:: text

   Startpoint: wr0_data[95] (input port clocked by cclk0)
   Endpoint: partition0/wr_fifo.g_entry[8].value[95]$_SDFF_PP0_
    410.00  439.27 v input external delay
     22.75  463.70 v input5401/Y (BUFx3_ASAP7_75t_L)
     ...
            -1.66   slack (VIOLATED)

The partition's input budget of 430 ps leaves the top 20 ps, and the top's
port buffer and wire took 24 ps. Most of the path is the hold padding that
these inputs need against the partition's own clock tree, so the partition
keeps a setup margin for them: its ECO stage now repairs setup up to 12 ps
(5 ps before), which took the partition from +5.76 ps to +11.56 ps in the
flow.
