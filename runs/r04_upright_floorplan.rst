r04: upright SRAMs and the 3:1 outline
======================================

With upright SRAMs, bank i of side ``e`` (MY, pins east) faces bank i of
side ``w`` (R0, pins west) across a 12 um pin channel, and the three pairs
of an edge stand in one row in the middle of the gap. The outline is derived
from the partition's cell area so that it stays 3:1.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - gap width
     - 2 x 6 + 3 x (2 x 16.72 + 12) = 148.32 um
   * - partition cell area (flops as SDFHx1, clock gates in)
     - 2,220.3 um2, so 3,828.1 um2 of core at 58%
   * - partition core
     - 21.816 x 175.77 um (651 rows, 57.9%)
   * - top die
     - 548.694 x 182.898 um = 100,356 um2, exactly 3:1

Pin access on the upright SRAMs found access points on all 4,788 connected
SRAM signal pins, and ``check_power_grid`` reported VDD and VSS in one
piece at the floorplan and after placement. The SRAMs' M4 stripes now run
east to west like M6, so each SRAM gets M5 straps joined from M4 and to M6.

Both levels placed legally. Worst setup at SS after placement, ideal
clocks, the partition timed at the top through its placed SS view:

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - slack (ps)
     - path
   * - rxb_port
     - xclk
     - +51.6
     - write_ctrl.wb_wr_bank[0] to wb_wr_bank[0]
   * - rxb_port
     - cclk
     - +28.1
     - core_read.rq_ready to rq_ready
   * - rxb_top
     - xclk
     - +67.3
     - scoreboard.position[14] to scoreboard.pair_error[1]
   * - rxb_top
     - cclk0 to cclk3
     - +73.1
     - rq{k}_valid to partition{k}/rq_valid
   * - rxb_top
     - fclk
     - +339.6
     - ahb_regs.phase_addr[4] to hrdata[24]

Two placement settings moved the top's ``xclk`` slack, measured on an early
top netlist: the top's own scan ports placed at their chain ends instead of
below the west channel (from -41.5 ps, a 270 um wire from ``scan_in[17]``,
to positive), and soft bands along the SRAM row that keep the placer from
crowding the row's edges (from -16.5 ps to +50.2 ps, with the AHB-Lite
registers fenced into the west channel).

Unchecked here: clock trees, routing, hold. The 3:1 rule with upright SRAMs
leaves about 40,000 um2 above and below the SRAM rows empty, and the
partitions at 58% are narrow columns (21.8 um).
