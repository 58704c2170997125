r20: trial of the fast grade's partition, placement to global route
=====================================================================

The fast partition (``rxb_port_fast``, ``xclk`` 0.765228 ns, ``cclk``
0.826446 ns) was first built with the base grade's flow settings and the
fast constraints, then with one change at a time in ``flow/rxb_port/fast.tcl``
and its constraints, each judged at global route (``4_grt.rpt``, SS,
estimated parasitics). Runs 1 to 9 used 6 router threads; the last layout
was built to GDS at 8. No RTL was changed.

Run 1: the base grade's settings
--------------------------------

At placement the worst setup was -61.4 ps on ideal clocks; after the tree
and repair it was -71.8 ps at global route, with -15,360 ps in total, in
four classes of endpoints:

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - worst (ps)
   * - core-side outputs (``rd_*``, ``rq_ready``, ``wr_ready``)
     - 125
     - -46.6
   * - write inputs into the write FIFO (``wr_tag``, ``wr_data``)
     - about 600
     - -43.7
   * - ``sb_lim_row`` into the write controller's clock gate enables
     - 3
     - -23.1
   * - ``scan_out`` in the functional mode
     - 2
     - -37.7

The write inputs were not short of logic. Each core-side input counts from
the ``cclk`` pin with a minimum delay of 0, so it needs the tree's delay at FF
(about 125 ps) as hold padding. The flow padded it with the RVT delay cell
HB4xp67, which takes 38 ps at FF and 116 ps at SS in such a chain. The
padding went in whole cells, and ``wr_data[112]`` kept 54 ps of hold slack at
FF on all twelve FIFO entries while it missed setup by 12 ps::

   wr_fifo.g_entry[9].value[112]$_SDFF_PP0_/D   140.37  194.46   54.08 (MET)
   wr_fifo.g_entry[10].value[112]$_SDFF_PP0_/D  977.63  989.52  -11.90 (VIOLATED)

The ``wr_tag`` path through the position-word compare carried nine RVT
buffers of hold padding (about 260 ps at SS) on its select net.

The outputs' clock-to-output was 113 ps (scan flop 68, inverter 16, port
buffer 29), and the read data registers, behind the output clock gate, were
clocked 26 ps after the register mean.

Runs 2 to 9: the changes
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst setup at 4_grt (ps)
     - hold buffers
   * - 1
     - base grade's settings
     - -71.8
     - 4.42%
   * - 2
     - hold padded with LVT buffers only
     - -60.1 (3_cts)
     - 10.17%, rejected
   * - 3
     - hold padded with the LVT delay cells HB1 to HB4xp67_ASAP7_75t_L
     - -59.2 (3_cts)
     - 5.15%
   * - 4
     - output registers hung on the root net through a buffer; hold margin 10 ps; ``sb_*`` in 320 ps
     - -80.2 (3_cts)
     - 3.90%
   * - 5
     - output budget 710 ps, scan ports 300 ps at the top in the functional mode, taps within 40 um
     - -56.5
     - 4.70%
   * - 6
     - taps within 100 um, no overshoot past the aim
     - -44.3
     - 4.55%
   * - 7
     - SLVT allowed to setup repair, barred from hold repair
     - -36.7
     - 5.15%
   * - 8
     - SLVT scan flops on the output registers
     - -30.5
     - 4.87%
   * - 9
     - clock tree of BUFx8 to BUFx24
     - -31.0
     - 4.45%

From run 3 on, every write input met setup. The LVT delay cells grow about
1.8 times from FF to SS, as the clock tree does, against two to three times
for the RVT ones, so the padding that hold needs at FF costs less at SS.
LVT buffers alone did the same but took the hold buffers to 10.17% of the
cell area.

Moving the output registers' clock pins earlier in the tree was tried three
ways. Hung straight on the root net, 170 um away, the long wire slowed the
whole tree by 30 ps (``cclk`` mean 215 to 244 ps at SS). Through a buffer at
the root, the buffer and wire made them later, not earlier. Kept to taps
near the pin, only the single registers (``rd_valid``, ``rd_last``,
``rd_restart``, ``rq_ready``, ``wr_ready``) found one. The output clock gate
stands at the south edge, 60 um from the nearest tree buffer, and no earlier
tap lies within reach of it.

Run 9's larger clock buffers cut the ``cclk`` mean from 215 to 194 ps at SS.
That leaves the partition's own check unchanged, as its outputs count from
the mean, but it shortens the read data path flat across both levels, which
holds the partition's absolute clock latency. The partition's tree budget in
its output constraint was lowered from 250 to 210 ps accordingly (194 ps
measured plus the top's 15 ps input buffer), which is an estimate that the
flat timing check judges.

Result
------

With all of the above the routed partition, after the post-route ECO stage,
ends at +0.68 ps of setup at SS and +5.25 ps of hold at FF (``final.rpt``),
with hold buffers at 3.66% of the cell area. Its ``cclk`` registers spread
from 105.8 to 191.5 ps at SS: the write-ready register had been moved to a
tap that took it 70 ps ahead of the mean, beyond the 41 ps that sign-off
allows a port register at this period. The clock script now takes back a
move that passes its aim by more than ``PORT_CLOCK_OVERSHOOT``.

Not checked in this trial: flat timing across both levels, the sign-off
command's own timing, and the placed top, which the release run judges.
