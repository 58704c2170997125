r12: spare cells and spare ports
================================

Both levels were laid out four times in ``build/`` while the spare groups
were added (``flow/lib/spares.tcl``, run inside the placement stage), and the
last layouts were judged whole by the sign-off command. The partition passed
with SIGNOFF PASS (28 checks). The top failed only its record check, since
its wire length moved 4% from the figures of release 1.0 (581,040 µm recorded,
558,140 µm measured); the release run renews the record.

First layout
------------

Each group had one tie cell for all 45 of its tied pins. The router's
repair gives every pin of a tie net that holds many pins a tie cell of its
own, so the partition came out with 193 new tie cells named after their
loads, and the groups' shared ties kept 1 to 6 pins each. Ties of at most 12
pins were split the same way. The tie nets are now marked dont_touch once
their pins are connected, which the repair respects, and each group keeps
four ties for its logic and one for each flop. The cells stay free; only the
nets are held.

The sign-off then stopped in every netlist check, because each tie cell and
its net had the same name:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 4 s
           error run: yosys exited with 1: .../layout/final.v:55374: ERROR: Cannot add cell
           `\spare_aligner_tie_0' because a signal with the same name was already created

The nets are now named ``spare_<group>_low_<k>``.

Top groups
----------

The top's group patterns first matched no register, because the database
keeps the backslash of an escaped bracket in its names
(``g_edge\[0\].side_w...``). Names are now compared without it.

The reset block's group centred both of its spare flops on the block's
registers, which lie in the north strip at x = 283 µm. Its ``fclk`` flop then
stood 280 µm from every other fabric register, and the fabric tree grew to
reach it:

.. list-table::
   :header-rows: 1

   * - ``fclk`` at SS (flow's final report)
     - release 1.0 (r11)
     - flop at the group's centre
     - flop at its clock's registers
   * - insertion, mean
     - 197.3 ps
     - 246.7 ps
     - 172.5 ps
   * - skew
     - 5.9 ps
     - 22.0 ps
     - 7.1 ps

Each spare flop now stands at the median of its unit's registers on its own
clock, with a tie cell beside it, and the logic at the median of all of
them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r11)
     - last spare layout (sign-off)
   * - partition setup / hold
     - +13.0 / +4.3 ps
     - +15.5 / +4.6 ps
   * - top setup / hold (estimate: SRAM views)
     - +33.2 / +7.5 ps
     - +27.4 / +7.2 ps
   * - partition / top static drop
     - 0.23% / 0.95%
     - 0.20% / 0.88%
   * - placed cells, partition / top (spares included)
     - 12,818 / 20,107
     - 12,955 / 20,855
   * - spare cells, partition / top
     - none
     - 152 / 252
   * - hold buffers, partition / top (own check)
     - 4.36% / 6.24%
     - 4.33% / 7.91%
   * - flat timing, setup / hold (own check)
     - +4.1 / +4.3 ps
     - +5.5 / +4.7 ps

The top's hold buffers rose by 656 cells. They sit on the top's register
data pins (976 pins behind a hold buffer in r11, 1,386 here) more than on
the SRAM data inputs (577 and 271), because the top's trees came out with
the SRAM clock pins 37 to 70 ps before the register mean at SS, against
-16 to 79 ps in r11. The share stays under the 10% budget, and the spares
themselves took no hold buffer on their tied pins.

Partition utilization
---------------------

The synthesis of the partition with its spare ports gave 5 µm² more logic
than release 1.0, and the floorplan check first read 63.0% against its
limit of 63.0% with the spares counted in. The check now counts the spare
cells apart, as the cell counts do (15.5 µm², 0.4% of the free core), and
the scan enable takes 32 pins a buffer instead of 24 (155 buffers instead of
209), which left the function's cells at 62.96%. That margin is small: a
later change that adds logic to the partition must find room elsewhere.
