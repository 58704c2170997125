r09: top supply mesh and sign-off
=================================

The top's first whole sign-off failed static IR drop, with 4.48% on VDD and
4.69% on VSS against its 2.5% share. The map of the drop showed two causes.
The M6 and M7 mesh itself dropped up to 21 mV between bump rows, and each
partition's current (5.81 mW from its own sign-off run) enters the top's
grid at the middle of each of its four M5 supply pins, so the partition
centres sat about 10 mV below the mesh around them:

.. code-block:: text

   fail drop/VDD: 4.4804 % (at most 2.5), 31.4 mV at partition0 (20.214, 91.456)
   fail drop/VSS: 4.6923 % (at most 2.5), 32.8 mV at partition0 (20.022, 91.442)

M7 straps already had the widest width that the kit's width table allows
(0.544 um), so the M7 pairs now stand every 3.6 um instead of 10.8, and the
M6 straps go from 0.288 to 0.544 um. The feed points stay 20 um bumps every
50 um, VDD and VSS in turns, each feeding every M7 strap of its net under
its pad; they were written again from the routed top.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - static drop, VDD / VSS
     - 4.48% / 4.69%
     - 1.89% / 2.48%
   * - drop without the partitions' current, VDD
     - 1.92%
     - 0.94%
   * - feed points, VDD / VSS
     - 120 / 114
     - 354 / 348
   * - setup SS, top (flow's extraction)
     - +28.8 ps
     - +17.2 ps
   * - hold buffers, top
     - 5.73%
     - 8.41%
   * - router violations
     - 0
     - 0

Global routing left an overflow of 113 on the denser grid, which detailed
routing cleared. The hold buffers rose with the longer detours but stay under
the top's 10%.

The whole sign-off of the top then ended in SIGNOFF PASS: setup +25.7 ps
(a scoreboard stall counter), hold +6.9 ps, 129.4 mW on the workload at TT,
every crossing listed, DRC on the 209 windows that the command samples, LVS
traced to the cells' pins, and the partition's own PASS counted by the
levels check. Power and drop rest on 2 mW per SRAM and the SRAMs' typical
views, so they are estimates. The VSS drop leaves only 0.02 points of
margin. Pictures: ``doc/img/rxb_top_routed.png`` and
``doc/img/rxb_port_routed.png`` (the partition turned on its side).

A further run added a second set of M6 pairs over each partition, 1.4 um
above those of the core grid, to cross the partitions' M5 pins more often
and gain margin on VSS. pdngen then left 32 M5 to M6 crossings without a
via, and the router's final check kept 924 violations, so the change was
dropped and the layout above stands.

