r01: first synthesis of the partition
=====================================

The partition was synthesized at the SS corner with LVT flops and clock
gates, LVT and RVT logic, and every register kept by name.

.. list-table::
   :header-rows: 1

   * - figure
     - FIFO depth 10
     - FIFO depth 12
   * - cells
     - 8,438
     - 9,290
   * - flops
     - 4,189
     - 4,783
   * - clock gates
     - 36
     - 42
   * - cell area with every flop as SDFHx1
     - 1,974 um2
     - 2,220 um2

The estimate for the partition is 24,000 cells. Depth 12 is the largest that
the specification accepts and comes nearest to it, and it also gives the rd
FIFO the most room against the pointer round trip, so ``FIFO_DEPTH`` is 12.
The partition is still 14,700 cells (61%) short of the estimate, and the
top, at 11,427 cells, 4,600 cells (29%) short of its 16,000. Most of the
partition is FIFO storage (3,408 of its 4,783 flops) and the datapath is a
single 120-bit word wide, so the estimate looks high rather than the design
short of function. Nothing was added to reach it.

The synthesis estimate missed the core clock by 16 ps on the core-side
output ports (``rd_valid``, ``wr_ready``, ``rq_ready``): flop, inverter and
port buffer against the 725 ps output budget that the top's 455 ps, its
strip buffer and the 250 ps ``cclk`` tree leave. Placement later met it
(r04).
