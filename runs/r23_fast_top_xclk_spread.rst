r23: why the fast top's xclk tree spreads between builds
========================================================

Run r22 rebuilt the fast top on a partition with changed timing views and
found its ``xclk`` register mean 21 to 30 ps later than release 2.0's (run
r21), which the exchange reset's bound follows ps for ps (review row O5).
It left the cause untraced. This record traces it on the databases of r21's
fast top and of r22's first rebuild (the partition with 10 ps of hold
kept), both timed here with r21's partition views, so that only the tops
differ. Two trials ran the fast top's tree and global route stages again
with the clock kept to M6 and M7; no layout of the project changed.

Each probe read a stage's database with the flow's corners, constraints
and clock wire model (``set_wire_rc -clock -layer M5``), estimated the
wires from placement at the tree step and from the global routes at
``4_grt``, and walked the ``xclk`` tree from the port. Figures are at SS.

The views are not the cause
---------------------------

With the same partition views, the two tops differ as much as r22
recorded with their own views (374.2 against 353.1 ps at global route):

.. list-table::
   :header-rows: 1

   * - figure, SS
     - r21 fast top
     - r22 rebuild
   * - top register mean, tree step
     - 356.2 ps
     - 366.8 ps
   * - top register mean, global route
     - 354.0 ps
     - 374.5 ps
   * - partition ``xclk`` pins, global route
     - 162.5 to 175.0 ps
     - 174.4 to 199.9 ps
   * - tree buffers, levels to the top's registers
     - 107, 7
     - 96, 8

The top's tree reaches each partition's ``xclk`` pin in three buffers, and
the tree builder balances the top's registers to the partitions' own
registers behind those pins, by the insertion delay in the views. The
partition with the latest pin therefore sets the mean of the whole tree.

The first level of the tree
---------------------------

The later pins come from the first level of the tree. In r21 the root
buffer splits the tree in two, west and east. In the rebuild it splits it
three ways from a root 14 µm further west and 11 µm further south, and
the west branch buffer stands 147 µm from the root. The path to partition 0 at global route:

.. list-table::
   :header-rows: 1

   * - point
     - r21 fast top
     - r22 rebuild
   * - root buffer ``clkbuf_0_xclk`` output
     - 53.9 ps at (280, 151) µm
     - 64.7 ps at (266, 140) µm
   * - west branch buffer output
     - 117.8 ps at (149, 150) µm
     - 148.9 ps at (119, 144) µm
   * - leaf buffer output
     - 167.2 ps at (68, 144) µm
     - 188.9 ps at (69, 145) µm
   * - ``partition0/xclk``
     - 175.0 ps
     - 199.9 ps

The router then put part of that branch on M4. On the detailed routes, the
root's net ran 227 µm on M6 and 10 µm on M7 in r21, and 148 µm on M6 and
70 µm on M4 in the rebuild, whose west branch net added 72 µm on M4. M4
has 1.7 times the resistance per µm of M6 in the platform's wire model
(20.3 against 11.9 Ω/µm). The root's output is 10.8 ps later, the west
branch's 31.1 ps, and partition 0's pin 24.9 ps, and the builder balanced
the top's registers about 20 ps later to match.

So the spread of O5 comes from the tree builder's choice of its first level
and from the router's layer choice for the trunk, both of which follow the
placement of the top's cells. The top's scripts leave both to the tools.

What would fix it
-----------------

A trunk of the top's own, with its buffers placed by script from the
``xclk`` pin to each partition pin and bank group and its nets routed on
M6 and M7 only, would fix the first level, and with it the partitions'
clock arrival, whatever the placement. The tree builder would then build
only below the trunk's taps (``clock_tree_synthesis -clk_nets``). That
change reopens the fast top's layout and sign-off, and must leave the base
grade's stages untouched, so it was not made here. It stays with row O5.

A trial with the clock on M6 and M7
-----------------------------------

One cheaper step was tried: the fast top's tree and global route stages
were run again on r21's placed top, with r21's partition views, and with
every clock net kept to M6 and M7 (``MIN_CLOCK_ROUTING_LAYER`` M6 in place
of M4, in a scratch copy of the fast settings). The trunk then cannot fall
to M4, though the tree builder still chooses the first level. Figures of
the flow's ``4_grt`` report:

.. list-table::
   :header-rows: 1

   * - figure, global route
     - r21 fast top (M4 to M7)
     - trial (M6 and M7)
   * - worst setup, SS (``xrst_n`` bound)
     - -19.0 ps
     - -5.9 ps
   * - ``xclk`` register mean, SS
     - 353.1 ps
     - 340.6 ps
   * - partition ``xclk`` pins, SS
     - 161.5 to 174.0 ps
     - 143.5 to 162.3 ps
   * - ``fclk`` register mean, SS
     - 246.7 ps
     - 188.3 ps
   * - SRAM clock pins before the register mean, SS
     - 64.6 to 86.4 ps
     - -15.2 to 89.5 ps
   * - worst hold, FF
     - +8.3 ps
     - +8.1 ps
   * - hold buffers
     - 4.05%
     - 6.20%
   * - edges over the adjusted capacity
     - 20 tracks, within free tracks
     - 27 tracks, within free tracks

The trees are faster, and the reset bound gains 13 ps at global route.
The hold buffers rose because two SRAMs of bank group 1 were hung 13.7
and 25.1 ps after the register mean at FF, where the script aims 40 ps
before it. Each hangs on a buffer at its tap whose wire to the SRAM's
clock pin runs 55 and 68 µm. The estimate gave those wires 48.0 and
60.1 ps at FF, about 0.9 ps/µm, while the script predicts
``CTS_SRAM_WIRE_DELAY`` of 0.2 ps/µm at FF, a figure taken from trees
routed from M4 up. The script measures the delay of the buffer at the tap
and of each further buffer on the first SRAM it hangs, but takes the wire
delay from the settings.

A second trial set ``CTS_SRAM_WIRE_DELAY`` to the 0.9 ps/µm measured
above, at both corners. The same two SRAMs were hung on the same tap, 14.3
and 25.6 ps after the register mean at FF, and the hold buffers came to
6.06%. At global route the worst setup was -8.4 ps on the same bound,
hold +7.5 ps at FF, the ``xclk`` mean 342.7 ps and the ``fclk`` mean
186.2 ps. With the wires priced right, no tree net within the hang's
80 µm reach of those SRAMs was early enough: the tree builder had put the root at (277.4, 174.7) µm and the west
branch at (160.8, 166.9) µm, 92 and 100 µm from the nearer SRAM's clock
pin, against (280, 151) µm for r21's root, 71 µm from it. So the script
picked the least late tap.

A third trial kept both changes and raised ``CTS_SRAM_TAP_REACH`` from
80 to 120 µm. Those two SRAMs then hung on the root's net with five and six
delay buffers, 66.6 and 60.2 ps ahead of the register mean at FF, and every
SRAM came out 22.3 to 66.6 ps ahead:

.. list-table::
   :header-rows: 1

   * - figure, global route
     - r21 fast top
     - third trial
   * - worst setup, SS (``xrst_n`` bound)
     - -19.0 ps
     - -9.9 ps
   * - ``xclk`` register mean, SS
     - 353.1 ps
     - 345.3 ps
   * - ``fclk`` register mean, SS
     - 246.7 ps
     - 187.8 ps
   * - SRAM clock pins before the register mean, FF
     - 41.8 to 66.9 ps
     - 42.5 to 74.0 ps
   * - worst hold, FF
     - +8.3 ps
     - +7.2 ps
   * - hold buffers
     - 4.05%
     - 4.87%
   * - edges over the adjusted capacity
     - 20 tracks, within free tracks
     - 28 tracks, within free tracks

r21's fast top gained 24.8 ps on the reset bound from global route to
sign-off (-19.0 to +5.8 ps), so the third trial would be expected near
+15 ps there, though that was not shown. The three settings touch only the
fast top (``flow/rxb_top/fast.tcl``), so the base grade's stages and the
fast partition would not rebuild.

They were not taken in this run. Taking them rebuilds the fast top to GDS
and needs its whole sign-off and a whole ``make signoff`` of the commit,
which did not fit in the time left; they are the first step for the next
change to the fast top. Run r24 then took them, together with the hold
recovery of run r22.

The fast top's ``fclk`` root
----------------------------

Run r22 found the fast top's ``fclk`` root buffer 27 µm east of the pin.
A replay of the tree step on each top's placed database, which printed the
root's place straight after ``clock_tree_synthesis`` and again after
detailed placement, gave (0.65, 4.86) µm at the base grade and
(25.87, 1.62) µm at the fast one, at both points. The tree builder placed
the root there itself; the legalizer did not move it, and no placement
blockage or region lies near the pin once the fabric fence is released.
Later repair moved it to (27.5, 1.6) µm. The replay also put the fast
top's ``xclk`` root where the built database has it, at
(279.94, 151.20) µm, so the step repeats. Why the builder chose that place was still not
found.

Not done
--------

Apart from the two trials above, which stopped at global route, no new
tree was built, and the own trunk was not tried. The probes timed both
tops with r21's partition views only, and judged the tree at the tree
step and at global route, not on extracted wires.
