r17: the folded top's first layout
==================================

With SNAP bit [2] folded into ``rtl/`` (commit 1aa48d8), both levels were
built from synthesis to GDS with 8 router threads (``make THREADS=8
NUM_CORES=8 gds-rxb_port gds-rxb_top``) in the working checkout, beside a
clone of release 1.2 (commit 5f0a7d3) built the same way.

Partition
---------

The partition's sources did not change, and its final DEF is equal to
release 1.2's, byte for byte:

.. code-block:: text

   04a8364a17c16d955789f11ae857af6c7762ecdbd587c4272ca9477998063fa4  build/rxb_port/final.def  (folded sources)
   04a8364a17c16d955789f11ae857af6c7762ecdbd587c4272ca9477998063fa4  build/rxb_port/final.def  (release 1.2)

The two GDS files differ only in the date stamps of their headers, and
KLayout's ``strmcmp`` found no difference between their layouts.

Top: global route failed
------------------------

The top synthesized to 11,776 cells, the count of release 1.2's patched
copy, and placed and built its trees as before. Global routing then
stopped:

.. code-block:: text

   [INFO GRT-9038] Overflow: 3430 tracks on 2709 gcell edges, 0 edges short of tracks.
   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 154% near (12.5, 169.9) um.
   [WARNING GRT-1285] 945 nets must cross the edge of the area from (0.0, 135.7) to (10.3, 182.9) um ... Macros there: partition0.
   [ERROR GRT-0116] Global routing finished with congestion.

Release 1.1's top, rebuilt in the clone on the same machine, ended its
global route with 302 tracks over the adjusted capacity, all within free
tracks, and its tightest area at 113% (the north strip at P0's east edge).
Its final DEF again equals the digest of run r13 (0ffbc5ac...2516). The
folded top is not a worse netlist but another placement of a corner that
was already near its limit.

Most of the overflow lay at the north end of the west channel and over P0
beside it: vertical overflow of 1,326 tracks at x 0 to 20 µm, y 140 to
160 µm, and horizontal overflow of 906 at y 160 to 180 µm. The register
groups had moved north and closed up against each other:

.. list-table:: Placed cells of the register groups (2_place)
   :header-rows: 1

   * - group
     - release 1.1, mean y / spread (µm)
     - folded, mean y / spread (µm)
   * - ``ahb_regs`` (west channel)
     - 124.3 / 29.6
     - 138.2 / 17.2
   * - ``exchange_regs`` (G0)
     - 158.4 / 39.6
     - 175.4 / 5.7
   * - ``scoreboard`` (G0)
     - 170.8 / 7.9
     - 174.4 / 4.8

The nets that join the west channel and G0 showed the cause. Every such net
crosses P0 on M6 alone, as the partition holds M1 to M5. In both layouts
about 1,020 nets crossed, and most cells that read the fabric's snapshot
copies stood in the side channel east of P0, near x = 34 µm (132 of 172 in
release 1.1, 137 of 194 in the folded top). These cells are the read data
mux, which drives only ``hrdata``. The floorplan fences
the ``fclk`` registers and the logic that feeds only them into the west
channel, and the fence is exclusive, so the mux, which feeds ports, was kept
out of the channel and placed across the partition. Its 376 inputs crossed
P0 eastwards and its 32 outputs crossed back to the west edge's pins.

Fix
---

The fence now also takes a cell whose outputs reach only fenced cells or the
west edge's AHB-Lite ports (commit ccb4fe8). The floorplan fenced 732 cells
of logic, against 504 before. The placed top then had 656 nets across P0,
and global routing ended with 98 tracks over the adjusted capacity, all
within free tracks, the tightest area at 108%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top, rebuilt
     - folded top, mux outside the fence
     - folded top, mux fenced
   * - nets across P0 after placement
     - 1,037
     - 1,016
     - 656
   * - global route overflow (tracks)
     - 302
     - 3,430, failed
     - 98
   * - tightest area
     - 113%
     - 154%
     - 108%
   * - global route wire demand
     - 993,246
     - 1,054,511
     - 916,427
   * - detailed route violations
     - 0
     - not reached
     - 0
   * - setup, SS, flow's final report
     - +27.6 ps
     - not reached
     - +32.8 ps
   * - hold, FF, flow's final report
     - +7.7 ps
     - not reached
     - +7.3 ps
   * - hold buffers (own check)
     - 7.91%
     - not reached
     - 8.32% (3,656 buffers)

The sign-off command's logic, timing and layout groups
(``--only logic,timing,layout``, without the function checks and the decks)
passed on this top. The supply feed points that ``scripts/bumps.py`` takes
from the routed top are unchanged.

Hold buffers
------------

The top took 247 more hold buffers than release 1.1's rebuild (3,656
against 3,409). Counted by the register or SRAM pin at the end of each
chain, most of the rise is at the SRAM inputs of bank group 0 (349 chains
against 89) and at the registers of bank group 1 (908 against 754) and of
``exchange_regs`` (465 against 378), while bank group 2's registers took
fewer (628 against 778). The ``xclk`` tree came out 20 ps shorter at the
registers (mean insertion 355.0 ps against 374.9 ps at SS), and the SRAMs'
clock pins now arrive 23 to 63 ps before the register mean, against 33 to
70 ps, so the SRAM inputs need more hold delay. That the shorter tree is
the whole cause was not shown; the share stays within the 10% budget.
