r02: first placement of the partition
=====================================

The first floorplan sized the partition from r01's netlist at depth 10:
23.65 x 144.2 um of core at 57.9%, pins by query on the edges of their
interfaces, M1/M2 rails and M5 straps. Placement was legal at 62.5% after
taps (0.9 points), 907 port buffers (2.3), the scan enable tree of 185
buffers (0.6) and repair (about 1).

Setup at SS missed by 2.06 ps on one output, from the flop
``write_ctrl.eb_wr_mark`` to the port ``eb_wr_mark`` (WNS = TNS = -2.06 ps).
The path is flop, INVx1, a repair buffer and the port buffer against the
600 ps output budget of the bank request. The next run (r04) used the
taller column that the top's 3:1 outline needs and met it with 51.6 ps.

The partition at 23.65 um wide also showed that the planned 38 x 144 um
column, and with it the 450 x 150 um top, no longer follow from the netlist.
