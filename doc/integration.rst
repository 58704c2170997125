=================
Integration notes
=================

``rxb_top`` is the tile-column reference exchange of the 8K decoder. It
connects to the four decoder cores, each on its own clock, to the video PLL's
exchange clock, and to the fabric through an AHB-Lite slave. The block is a
hard macro of 548.694 × 182.898 µm. The core write ports and clock inputs are
on its north edge, the read ports and scan ports on its south edge, and the
AHB-Lite slave on its west edge. Its behaviour at the ports is specified in
the interface specification, and its design in the specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Frequency
     - Source and requirement
   * - ``xclk``
     - 1,188 MHz
     - video PLL, half the 8K60 pixel clock
   * - ``cclk0`` to ``cclk3``
     - 1,100 MHz
     - core k's own droop-adaptive generator. ``cclk{k}`` must be the
       clock of the core that drives ``wr{k}_*``, ``rq{k}_*`` and
       ``rd{k}_ready``. It may be slowed by a droop for any time.
   * - ``fclk``
     - 400 MHz
     - the fabric clock of the AHB-Lite bus

The clocks may come from unrelated sources, and no phase relation between
them is assumed. In scan shift every clock port is driven at 100 MHz from one
tester clock.

Resets
======

``xrst_n``, ``crst0_n`` to ``crst3_n`` and ``frst_n`` are active low. You
may assert and release each of them at any time, and in any order or
overlap, because each is synchronized inside in its own domain and the
partitions sequence their ports by handshake. You must meet these
requirements:

* Every clock runs while any reset is asserted, including the clock of a core
  that is not used. A partition cannot close or reopen its ports without both
  its clocks.
* At power-up, ``crst0_n`` to ``crst3_n`` are asserted together with
  ``xrst_n``. A partition's ports do not open after ``xrst_n`` alone until
  its core side has been reset once.
* ``crst{k}_n`` stays asserted for at least 10 cycles of the slower of
  ``xclk`` and ``cclk{k}``, and ``frst_n`` for at least 10 ``fclk`` cycles.

An ``xrst_n`` pulse that spans one rising edge of ``xclk`` resets the whole
exchange, because the top holds the reset request until every partition has
closed its ports.

An exchange reset alone discards the words and reads in flight, and a core
reset alone discards that core's progress, as the specification describes
(Resets). After an exchange reset the exchange geometry is back at its reset
values, so software must apply the geometry again.

Core protocol duties
====================

The exact rules are in the interface specification (Core duties). In short,
each core must:

* post a position word before its first data word after its own reset,
* post a position of at least R-3 before asking for a neighbor's row R,
* write each kind's completion word last,
* keep fewer than 128 rectangles accepted between a position word and its
  release,
* hold valid and the payload until each transfer,
* after an exchange reset, rewrite the rows it cannot confirm as written and
  reissue every rectangle whose ``rd_last`` it has not seen.

Tie-offs
========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Tie-off
   * - ``scan_en``
     - low in functional operation
   * - ``scan_in[18:0]``
     - low when no tester drives them
   * - a core that is not used
     - ``wr{k}_valid`` and ``rq{k}_valid`` low, ``rd{k}_ready`` high,
       ``cclk{k}`` running, and its enable bit cleared in GEOM_START
   * - ``hsel``
     - low when the fabric does not address the exchange

The unused bank interfaces of P0 and P3 and the partitions' neighbor inputs
are tied inside the top and need nothing from you.

Hand-off views
==============

``make views`` builds every view of a level from the repository's checkout
under ``build/<level>/``, where level is ``rxb_port`` or ``rxb_top``. None
of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - View
     - File
     - Notes
   * - GDS
     - ``build/<level>/<level>.gds``
     - merged with the standard cells and SRAMs
   * - LEF
     - ``build/<level>/<level>.lef``
     - pins and obstructions for the next level
   * - Liberty
     - ``build/<level>/<level>_<corner>.lib``
     - one per corner (ss, ff, tt), each written with that corner alone
   * - netlist
     - ``build/<level>/<level>.v``
     - final netlist with scan and clock trees
   * - SPEF
     - ``build/<level>/<level>.spef``
     - parasitics extracted from the routed database
   * - SDC
     - ``build/<level>/<level>_<mode>.sdc``
     - one per mode (func, shift)

The SRAM views have a typical corner only, so the timing and power of paths
through the SRAMs are estimates at every corner.

Scan
====

``scan_en`` selects shift in every scan flop and opens every clock gate.
There are 19 chains. Chains 4k to 4k+3 belong to partition k, with chains 4k
and 4k+1 on ``xclk`` and 4k+2 and 4k+3 on ``cclk{k}``. Chains 16 and 17 are
the top's ``xclk`` chains and chain 18 its ``fclk`` chain. ``scan_in[i]``
feeds chain i and ``scan_out[i]`` ends it. In shift all clock ports run at
100 MHz from one tester clock. The SRAMs are not on any chain. Because every
reset is synchronous, the resets do not disturb a shift.
