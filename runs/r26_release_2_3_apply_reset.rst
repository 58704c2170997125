r26: release 2.3, the apply handshake out of the exchange reset, laid out at both grades
========================================================================================

APPLY could read 0 for one ``fclk`` cycle and then 1 again after a one-cycle
top reset during an apply, against the register map's rule that it reads busy
until the acknowledge has dropped. ``rxb_exchange_regs`` reset the second
stage of the apply's synchronizer and ``apply_ack`` with the exchange reset,
while the first stage, which takes no reset, and the fabric's ``apply_req``
kept the request. With every core reset asserted the top answers an
``xrst_n`` pulse with a reset of one cycle, which dropped the acknowledge
for two ``xclk`` cycles after the fabric had seen it high. The fabric took
the drop as the end of the handshake, and then saw the acknowledge rise
again as the second stage took the request a second time and the shadow
loaded again. This run repairs it, adds a bench case, lays out both tops
anew and signs off all four levels in one whole ``make signoff``.

Repair and bench case
---------------------

``apply_sync`` and ``apply_ack`` take no reset, as the snapshot's did from
release 2.2. The shadow registers keep the exchange reset, which wins over a
load in the same cycle, so the reset still returns the shadow to its reset
geometry, and an apply whose load came before the reset completes without
loading again. Both top configurations drop the exchange reset from the
apply request's crossing and state that neither stage takes a reset. The
four-state reset check of the RTL passes (112 of 112 control signals known).

The bench's ``reset_x`` run ends with a new case: under all four core
resets, an APPLY write and ``xrst_n`` pulses of one or two ``xclk`` edges,
stepped by 0.5 ns from W (the ``fclk`` edge that ends the write's data
phase) to 15 ns after it, and three pulses 9 to 11 ``xclk`` cycles ahead of
W. APPLY is read in every ``fclk`` cycle; a 1 after a 0 without a new write
fails. SHADOW is then checked against the order of load and reset that the
documented delays decide: the reset geometry after every pulse from W on,
the applied geometry after the early ones. On the RTL before the repair:

.. code-block:: text

   reset_x: ERROR xrst_n across 1 exchange edge  0.00 ns after W (exchange edge 0.009 ns ahead of W):
     APPLY reads 1 in fabric cycle 6 after W, after reading 0 in cycle 5, with no write since

.. list-table::
   :header-rows: 1

   * - RTL, periods
     - SHADOW fails
     - APPLY 1 after 0
     - ``reset_x``
   * - before the repair, base
     - 17 of 49 pulses
     - 4
     - fail
   * - before the repair, fast
     - 19 of 49
     - 2
     - fail
   * - repaired, both
     - 0
     - 0
     - pass, also with seeds 7 and 12345

The APPLY check alone fails only in narrow phase windows of ``xclk``
against W (an edge at most about 25 ps ahead of W at the base periods), so
the first 2.5 ns of pulses are tried at four phases; the SHADOW check does
not rest on the phase.

Layout
------

The repair touches the top only, so both partitions were rebuilt unchanged
(their final DEFs equal run r25's) and both tops were laid out anew with
the flow of release 2.2. The base top closed as before: +30.5 ps setup and
+7.7 ps hold at FF in the flow's final report. The fast top stopped at
global route, where the flow refuses detailed routing beyond -38 ps:

.. code-block:: text

   Startpoint: xrst_n (input port clocked by xclk)
   Endpoint: resets.xrst_sync.stage1$_DFF_P_
        365.00  750.42 ^ input external delay
    1   15.89   19.42   24.09  774.51 ^ input5636/Y (BUFx12f_ASAP7_75t_L)
                50.55   15.30  789.81 ^ resets.xrst_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       -29.40  735.83   library setup time
                               -53.98   slack (VIOLATED)

Placement had put the first synchronizer stage at (377.9, 176.9) µm, 98 µm
east of its pin at (279.3, 182.8), pulled by the loads of the second stage;
in run r25 it stood at the pin. The long wire cost about 15 ps and its slow
edge 7 ps more setup. The same layout came out at 4 and at 8 router threads.

The flow now moves the register that ``xrst_n`` drives alone back beside its
pin after the timing-driven placement (``pull_input_registers``, reach
10 µm). With the stage at its pin the data path was as in run r25, but the
tree changed: the ``xclk`` register mean at global route went from 355.9 to
376.6 ps, and the bound, which counts the input delay from that mean,
missed by 43 ps. Tracing the tree showed its root, a ``BUFx12_ASAP7_75t_L``
44 µm below the pin, driving six long trunk wires and taking 61 ps at SS.
Every sink lies behind it, so the fast top now sizes it up after the build
(``CTS_ROOT_BUFFER``). Three trials of the clock tree stage on the same
placement, before repair:

.. list-table::
   :header-rows: 1

   * - change after the build
     - register mean, SS
     - register skew
     - partition pins
   * - none
     - 367.9 ps
     - 24.1 ps
     - 167.0 to 187.4 ps
   * - root to ``BUFx16f_ASAP7_75t_L`` (or ``BUFx24``)
     - 356.7 ps
     - 24.2 ps
     - 162.4 to 173.5 ps
   * - root and the second level to ``BUFx16f``
     - 340.1 ps
     - 52.3 ps
     - 162.3 to 173.5 ps
   * - root to ``BUFx16f`` and moved to the pin
     - 354.1 ps
     - 41.1 ps
     - 149.5 to 173.0 ps

Only the root's size is used, as it alone leaves the skew as it was. A
larger buffer list for the tree builder (``BUFx16f`` and ``BUFx24``) gave a
mean of 377.9 ps and was dropped. Removing the port buffer of ``xrst_n``
would save about 19 ps, but the flow puts a buffer back at every port that
lacks one, as sign-off expects, so it was dropped too. With both changes
the fast top reached -28.9 ps at global route and +8.1 ps in the flow's
final report. At the base grade the first stage already stood within
reach of its pin and the root setting is not made, so the base layout did
not change (its final DEF digests are equal with and without the changes).

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran once in a fresh clone
of commit 9d09260, placed beside the working checkout, with an empty build
folder. Every step passed in 75 min of wall time. The base grade's final
DEFs equal those of the trial layout built in the working checkout at 8
router threads, whose digests ``make base-digests`` now checks
(``runs/r26_final_def.sha256``), and the fast top's final DEF equals its
trial's. Commits after 9d09260 change only documents, run records,
pictures and ``runs/signoff.csv``, which the run renewed.

.. code-block:: text

   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: own-checks passed
   SIGNOFF PASS rxb_port_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS rxb_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: fast:own-checks passed
   signoff: base-digests passed
   signoff: every step passed

Figures against release 2.2
---------------------------

From the sign-off command and the own checks of runs r25 and r26. Top
figures rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - base, r25
     - base, r26
     - fast, r25
     - fast, r26
   * - partition setup, SS / hold, FF
     - +15.5 / +1.9 ps
     - +15.5 / +1.9 ps
     - +15.9 / +4.7 ps
     - +15.9 / +4.7 ps
   * - top setup, SS / hold, FF
     - +30.4 / +7.5 ps
     - +30.4 / +7.5 ps
     - +3.7 / +7.2 ps
     - +3.2 / +7.4 ps
   * - flat setup / hold, func (own check)
     - +5.9 / +6.2 ps
     - +5.9 / +6.2 ps
     - +4.2 / +5.1 ps
     - +7.1 / +5.1 ps
   * - ``xrst_n`` bound, flat / reference insertion
     - not binding
     - +58.4 ps / 377.5 ps
     - +4.2 ps / 353.6 ps
     - +7.1 ps / 350.9 ps
   * - hold buffers, top
     - 8.36%
     - 7.51%
     - 6.49%
     - 6.31%
   * - ``xclk`` skew / insertion, flat, SS
     - 46.1 / 394.4 ps
     - 39.9 / 390.5 ps
     - 42.6 / 369.5 ps
     - 23.9 / 359.4 ps
   * - ``fclk`` skew / insertion, SS
     - 12.2 / 193.9 ps
     - 5.2 / 196.9 ps
     - 11.6 / 191.0 ps
     - 10.7 / 245.8 ps
   * - static drop at the top, VDD / VSS
     - 0.97% / 1.12%
     - 0.95% / 0.91%
     - 1.40% / 1.20%
     - 0.96% / 1.01%
   * - power, all levels / leakage, TT
     - 152.5 / 2.40 mW
     - 152.5 / 2.40 mW
     - 169.1 / 2.45 mW
     - 169.1 / 2.45 mW
   * - synthesized cells, top
     - 11,854
     - 11,774
     - 11,883
     - 11,786
   * - placed function cells, top
     - 20,719
     - 20,325
     - 20,289
     - 19,918

The fast top's ``fclk`` insertion rose because the ``fclk`` port drove more
than one buffer once the tree was built, so the flow put a
``BUFx2_ASAP7_75t_L`` port buffer back at the pin in the die's south-west
corner; it drives the whole tree over 104 µm and reaches 60 ps at its
output, against a ``BUFx8_ASAP7_75t_L`` root 112 µm up the west edge in run
r25. The figure stays within its 350 ps, and the step that restores port
buffers was left as it is.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 9d09260 with an empty HOME
passed in 235 s while the release run used 8 cores beside it; every part
passed. On a clean clone of commit 9da895f, which names the release, it
passed in 179 s (``ci: 179 s in all``), bound by the top's mutants. The bench check of the top took 35 s in a run of its own
(``PASS bench 20 of 20 items passed, 35 s``).

Not done
--------

The bench and the RTL were not run on gate-level netlists outside the
sign-off command's gatesim check. The APPLY check of the new case fails on
the old RTL only in phase windows that the case aims at from today's
periods; the SHADOW check does not depend on them. No further build was
made to see how far the fast top's register mean spreads with the new
settings. The documents' statement that the top resets for a single cycle
in this case holds for a pulse seen at one ``xclk`` edge; by the RTL of
``rxb_reset`` a pulse seen at two edges resets it for two cycles. This was
read and not simulated, and the documents were left as they are.
