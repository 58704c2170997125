r07: top routed
===============

The top ran from its floorplan on the routed partition's views through the
clock trees, routing on M1 to M7, fill and GDS merged with the partition's
GDS (the SRAMs stay black boxes). Figures of the last run, from the flow's
own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, SS
     - +39.6 ps, TNS 0
   * - hold, FF, both modes
     - +6.7 ps
   * - ``xclk`` insertion and skew at the top's registers, SS
     - 336 to 360 ps, 23.8 ps
   * - SRAM clock offset before the register mean
     - 31.7 to 46.0 ps at FF, 21.4 to 66.0 ps at SS
   * - ``fclk`` insertion and skew, SS
     - 161 to 171 ps, 9.0 ps
   * - hold buffers
     - 7.6% of standard-cell area (limit 10%)
   * - router violations
     - 0

Decisions: the SRAM clock pins are taken off the tree while it is built and
hung back on an earlier tree net through a buffer of their own; hung
straight on tree nets they came 138 ps early to 63 ps late and setup fell
to -156 ps. Back-to-back SRAMs 40 nm apart broke M4 spacing, so each pair
moves one track. A VSS M6 strap over the partitions' north pin row gave 25
shorts, so the M6 offset is 3.5 um. A repair buffer held in the AHB-Lite
fence drove scan-enable pins 95 um away at 345 ps of slew, so the fence is
released before the tree. One shift-mode hold miss on ``xrst_n``'s first
synchronizer stage (-41.3 ps) went away once the raw resets are held
inactive in shift, as the tester keeps them.

Static IR on an earlier layout of this floorplan: 2.26% on VDD against the
top's 2.5% share, with 20 um bumps every 50 um; one feed point per bump
gave 4.82%. Power there was 105.8 mW, 98.2 mW of it the SRAMs and the
partitions' views, so the figure is an estimate.
