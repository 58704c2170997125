r06: partition routed and signed off
====================================

The partition ran from placement through clock trees, global and detailed
routing on M1 to M5, fill, extraction and GDS, and then through the whole
sign-off. Three runs decided something.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS
     - hold FF
     - hold buffers
     - sign-off
   * - core-side inputs at -250 ps against the mean arrival
     - +28.5 ps
     - -275 ps on 2,093 ends
     - 5.34%
     - slack FAIL
   * - the same inputs against the cclk pin, shared delay chain per input
     - +11.0 ps
     - +2.3 ps
     - 7.34%
     - PASS
   * - rd_last cleared while closed, shift hold between the trees removed
     - +23.5 ps
     - +1.8 ps
     - 6.90%
     - PASS

The -250 ps window came from taking the top's minimum input delay of 0 at
its own port and subtracting a 250 ps ``cclk`` tree. No buffering could
close it: covering 265 ps at FF costs about 580 ps at SS, against a setup
window of 430 to 470 ps. The top has no register on ``cclk{k}``, so the
partition now counts its core-side inputs from its own clock pin and covers
its real tree delay (117 ps at FF) with a chain of the kit's hold-buffer
cells per input, shared ahead of the fan-out to the FIFO entries.

Flat timing at the top then showed 69 shift-mode hold misses from ``cclk``
to ``xclk`` (-83.2 ps): the tester clock reaches the partition's ``xclk``
pin about 150 ps after its ``cclk`` pin. Those paths end at D pins that shift
does not use, so their hold is removed in the shift mode. A first attempt
that added 160 ps of hold uncertainty between the clocks instead took the
hold buffers to 18.2% and was dropped.

Sign-off of the last run: SIGNOFF PASS, 26 checks, among them bench,
coverage (99.6% lines, 97.8% branches), mutants, gatesim, equiv, rtl,
crossings, slack, clocks (skew 17.1 ps, latency 210 ps), drc, lvs, power
(5.81 mW on the workload) and ir. The figures stand in ``runs/signoff.csv``.
