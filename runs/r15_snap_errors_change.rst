r15: SNAP bit [2] as a metal-only change
========================================

The change of release 1.2 was made three times in ``build/eco1`` on release
1.1's final top, rebuilt in ``build/`` and equal to run r13's by its digest
(``0ffbc5ac...2516``). The last change was judged by the sign-off command
with every check of ``signoff/rxb_top_eco1.toml`` but the function checks,
DRC, LVS, goals, faults and record (``--only``, 22 checks passed); the whole
sign-off is in the release run. The netlist analysis, the spares and the
timing before routing are in the specification (Metal-only changes, SNAP bit
[2]).

The change
----------

Seven spare cells and 22 nets: the fabric register group's flop, inverter,
AOI22 and NOR2 build the register of [2] with its load mux and synchronous
reset, and the scoreboard group's AOI22, inverter and NOR2 build the
errors' clear. The AOI22 drives the head of the error registers' hold chain
in place of today's inverted clear, and the NOR2 drives the four column
error gates in place of the net that they share with the stall counters.
The script ``flow/eco/snap_errors.tcl`` reports what it found:

.. code-block:: text

   eco: fabric mux _23358_, load _15242_, inverse _15271_, reset _03550_, hwdata[2] net4770
   eco: exchange load _07266_, clear _07267_ from _15339_, reset net7388
   eco: error clear net7958, chain head hold8087 after _22026_, tap net7957
   eco: column gates _22079_ _22087_ _22095_ _22101_ on net4676
   eco: 22 nets touched: _03550_ _07266_ _07267_ _13928_ _15242_ _15271_ eco_clear_errors ...

The router's first pass left 2 violations, which its second cleared. No
antenna was found, and the router's checker ended clean.

What failed on the way
----------------------

The first change took the exchange side from the ``exchange_regs`` group and
fed the column errors' inverter from the AOI22, ahead of the hold chain. On
placement estimates the path from the new flop into ``column_error[0]``
then missed hold in scan shift at FF:

.. code-block:: text

   Startpoint: spare_ahb_regs_flop_fclk (clocked by fclk)
   Endpoint: scoreboard.column_error[0]$_DFF_P_ (clocked by xclk)
   Mode: shift  Corner: FF_shift
     101.34 ^ spare_ahb_regs_flop_fclk/CLK
     262.86 v scoreboard.column_error[0]$_DFF_P_/D   data arrival
     261.11 ^ scoreboard.column_error[0]$_DFF_P_/CLK
     -14.50   slack (VIOLATED)

The ``xclk`` tree reaches that register 160 ps after the ``fclk`` tree
reaches the flop, and the path had four gates. The inverter now taps the
chain ahead of its last cell, which gave +73.5 ps on the same estimates and
+89.5 ps on the extracted wires, so the shift constraints keep their hold
check and need no exception.

The second change was routed on M2 to M7. The router then moved one M7 jog
of two nets that the change does not touch (``_00719_`` and ``_00726_``) by
one 128 nm track, to make room for the long value net. Held to M5, it
moved none: the DEFs before and after differ only in the 22 touched nets.
(The same script in the release's rebuild, run r16, moves one M4 jog of
one untouched neighbour, at 4 and at 8 router threads; the trial's layout
was lost with its machine, and what differed from it was not found.)

``scripts/spares.py pick`` then named the scoreboard group, not the
``exchange_regs`` group, as nearest to today's clear AND2, the hold chain
and the column error gates, and the third change took its spares from it.

Slack of the touched paths
--------------------------

Worst slack through each net, from the change's own report (``eco.rpt``):
today's nets on release 1.1's extracted wires, the new ones on the change's.

.. list-table:: Before and after the change (ps)
   :header-rows: 1

   * - path
     - func SS setup
     - func FF hold
     - shift FF hold
   * - today's inverted clear into the 11 error registers (``net7958``)
     - +177.7
     - +203.8
     - +104.0
   * - the errors' new clear, same registers (``eco_clear_errors_n``)
     - +154.7
     - +175.7
     - +89.5
   * - today's ``~(clear | reset)``, stall counters and column errors (``net4676``)
     - +39.5
     - +160.0
     - +82.7
   * - the column errors' new keep (``eco_keep_errors``)
     - +160.6
     - +113.9
     - +89.5
   * - the clear bit's register input (``_15272_``)
     - +669.6
     - +46.9
     - +46.9
   * - the new register's input (``eco_snap_clear_errors_next``)
     - +537.7
     - +55.7
     - +55.7
   * - the new register's value (``eco_snap_clear_errors``)
     - +178.3
     - +83.6
     - +83.6

Setup in scan shift has more than 7 ns to spare on every path.

Sign-off of the change (``--only``)
-----------------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        36 of 36 items passed
   figures: ... setup_slack_ns=0.027526 hold_slack_ns=0.007224 ...
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 22

.. list-table:: Top before and after the change
   :header-rows: 1

   * - figure
     - release 1.1 (r13)
     - change
   * - setup, func SS (estimate: SRAM views)
     - +27.4 ps
     - +27.5 ps
   * - hold, func and shift FF (estimate: SRAM views)
     - +7.2 ps
     - +7.2 ps
   * - power on the workload, TT (estimate)
     - 129.3 mW
     - 129.2 mW
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - nets rerouted
     - none
     - 22

Not checked here: the function checks on the patched bench, DRC, LVS and
the own checks, which the release run makes.
