Spare cell listings
===================

The listing names every spare cell of a level with its group, type, clock,
place and state. ``make signoff`` wrote it with ``make spares`` from the
routed DEF of each level in run r13 (``build/rxb_port/spares.txt`` and
``build/rxb_top/spares.txt``). The first lines of each listing are shown
below, followed by its summary. Every spare cell of both levels is free.

Partition
---------

.. code-block:: text

   group            instance                           type   master                 clock       x um      y um orient state
   write_control    spare_write_control_ao22_0         AO22   AO22x1_ASAP7_75t_L     -         12.312   114.750 FS     FREE
   write_control    spare_write_control_ao22_1         AO22   AO22x1_ASAP7_75t_L     -         11.934   115.290 FS     FREE
   write_control    spare_write_control_aoi22_0        AOI22  AOI22x1_ASAP7_75t_L    -         12.204   115.020 N      FREE
   write_control    spare_write_control_aoi22_1        AOI22  AOI22x1_ASAP7_75t_L    -         12.744   116.640 N      FREE
   write_control    spare_write_control_buf_0          BUF    BUFx2_ASAP7_75t_L      -         13.122   115.290 FS     FREE
   write_control    spare_write_control_buf_1          BUF    BUFx2_ASAP7_75t_L      -         11.718   115.830 FS     FREE
   write_control    spare_write_control_flop_xclk      SDFH   SDFHx1_ASAP7_75t_L     xclk      12.096   115.560 N      FREE
   write_control    spare_write_control_inv_0          INV    INVx2_ASAP7_75t_L      -         12.366   116.100 N      FREE
   write_control    spare_write_control_inv_1          INV    INVx2_ASAP7_75t_L      -         12.906   115.290 FS     FREE
   write_control    spare_write_control_inv_2          INV    INVx2_ASAP7_75t_L      -         11.988   115.830 FS     FREE
   write_control    spare_write_control_inv_3          INV    INVx2_ASAP7_75t_L      -         13.068   116.100 N      FREE
   write_control    spare_write_control_nand2_0        NAND2  NAND2x1_ASAP7_75t_L    -         12.852   115.830 FS     FREE
   write_control    spare_write_control_nand2_1        NAND2  NAND2x1_ASAP7_75t_L    -         12.582   116.100 N      FREE
   write_control    spare_write_control_nand2_2        NAND2  NAND2x1_ASAP7_75t_L    -         12.204   115.830 FS     FREE
   write_control    spare_write_control_nor2_0         NOR2   NOR2x1_ASAP7_75t_L     -         12.582   115.290 FS     FREE
   ...
   group            instance                           type   master                 clock       x um      y um orient state
   group write_control: 25 cells, 25 free, free flops xclk 1
   group walker: 25 cells, 25 free, free flops xclk 1
   group aligner: 25 cells, 25 free, free flops xclk 1
   group core_write: 25 cells, 25 free, free flops cclk 1
   group core_read: 25 cells, 25 free, free flops cclk 1
   group reset_control: 27 cells, 27 free, free flops cclk 1, xclk 1
   total rxb_port: 6 groups, 152 cells, 152 free, free flops cclk 3, xclk 4

Top
---

.. code-block:: text

   group            instance                           type   master                 clock       x um      y um orient state
   edge0_w          spare_edge0_w_ao22_0               AO22   AO22x1_ASAP7_75t_L     -        111.024   119.610 FS     FREE
   edge0_w          spare_edge0_w_ao22_1               AO22   AO22x1_ASAP7_75t_L     -        111.348   119.880 N      FREE
   edge0_w          spare_edge0_w_aoi22_0              AOI22  AOI22x1_ASAP7_75t_L    -        110.592   120.960 N      FREE
   edge0_w          spare_edge0_w_aoi22_1              AOI22  AOI22x1_ASAP7_75t_L    -        110.592   119.340 N      FREE
   edge0_w          spare_edge0_w_buf_0                BUF    BUFx2_ASAP7_75t_L      -        109.836   120.150 FS     FREE
   edge0_w          spare_edge0_w_buf_1                BUF    BUFx2_ASAP7_75t_L      -        111.240   120.690 FS     FREE
   edge0_w          spare_edge0_w_flop_xclk            SDFH   SDFHx1_ASAP7_75t_L     xclk     110.214   120.420 N      FREE
   edge0_w          spare_edge0_w_inv_0                INV    INVx2_ASAP7_75t_L      -        110.484   119.880 N      FREE
   edge0_w          spare_edge0_w_inv_1                INV    INVx2_ASAP7_75t_L      -        110.106   120.150 FS     FREE
   edge0_w          spare_edge0_w_inv_2                INV    INVx2_ASAP7_75t_L      -        111.024   120.690 FS     FREE
   edge0_w          spare_edge0_w_inv_3                INV    INVx2_ASAP7_75t_L      -        110.484   120.690 FS     FREE
   edge0_w          spare_edge0_w_nand2_0              NAND2  NAND2x1_ASAP7_75t_L    -        110.970   120.150 FS     FREE
   edge0_w          spare_edge0_w_nand2_1              NAND2  NAND2x1_ASAP7_75t_L    -        110.700   119.880 N      FREE
   edge0_w          spare_edge0_w_nand2_2              NAND2  NAND2x1_ASAP7_75t_L    -        110.322   120.150 FS     FREE
   edge0_w          spare_edge0_w_nor2_0               NOR2   NOR2x1_ASAP7_75t_L     -        110.700   120.690 FS     FREE
   ...
   group            instance                           type   master                 clock       x um      y um orient state
   group edge0_w: 25 cells, 25 free, free flops xclk 1
   group edge0_e: 25 cells, 25 free, free flops xclk 1
   group edge1_w: 25 cells, 25 free, free flops xclk 1
   group edge1_e: 25 cells, 25 free, free flops xclk 1
   group edge2_w: 25 cells, 25 free, free flops xclk 1
   group edge2_e: 25 cells, 25 free, free flops xclk 1
   group scoreboard: 25 cells, 25 free, free flops xclk 1
   group exchange_regs: 25 cells, 25 free, free flops xclk 1
   group ahb_regs: 25 cells, 25 free, free flops fclk 1
   group resets: 27 cells, 27 free, free flops fclk 1, xclk 1
   total rxb_top: 10 groups, 252 cells, 252 free, free flops fclk 2, xclk 9

Picking a spare
---------------

``scripts/spares.py pick`` gives the free spares of a type nearest to a
point, on the same databases. The distance is Manhattan, in um, from the
point to the lower left corner of each cell.

.. code-block:: text

   $ python3 scripts/spares.py pick --level rxb_top --def build/rxb_top/final.def --type SDFH --clock fclk --at 10 140 --count 2
   pick: spare_ahb_regs_flop_fclk (SDFHx1_ASAP7_75t_L, fclk) group ahb_regs at 5.454 136.080 um N, 8.466 um away
   pick: spare_resets_flop_fclk (SDFHx1_ASAP7_75t_L, fclk) group resets at 1.836 12.150 um FS, 136.014 um away
   $ python3 scripts/spares.py pick --level rxb_port --def build/rxb_port/final.def --type AO22 --at 12 116
   pick: spare_write_control_ao22_1 (AO22x1_ASAP7_75t_L) group write_control at 11.934 115.290 um FS, 0.776 um away

The top holds only these two free flops on fclk, so a request for three
ends with an error and exit status 1:

.. code-block:: text

   $ python3 scripts/spares.py pick --level rxb_top --def build/rxb_top/final.def --type SDFH --clock fclk --at 10 140 --count 3
   spares: only 2 free SDFH on clock fclk in rxb_top, 3 wanted (free flops: fclk 2, xclk 9)
