r08: core reset timed as asynchronous in shift
==============================================

Flat timing across both levels (the own check, both routed netlists with
their extracted parasitics) missed setup at SS on the path from each
``crst{k}_n`` port to the first stage of the partition's core reset
synchronizer:

.. code-block:: text

   Startpoint: crst0_n (input port clocked by cclk0)
   Endpoint: partition0/reset_ctrl.core_reset_sync.stage1$_DFF_P_
    107.73  563.25 v partition0/hold_chain1984/Y (HB4xp67_ASAP7_75t_R)
    112.93  676.18 v partition0/hold_chain1983/Y (HB4xp67_ASAP7_75t_R)
    108.77  784.95 v partition0/hold_chain1982/Y (HB4xp67_ASAP7_75t_R)
    909.09  909.09   max_delay
     -6.01   slack (VIOLATED)

The functional constraints already bound this asynchronous input by a
``set_max_delay -ignore_clock_latency`` of one ``cclk`` period and drop its
hold check. The shift constraints timed it as an ordinary input with a
minimum delay of 0 at the pin, so hold repair put about 430 ps of hold
buffers on it, which the functional bound then had to carry. The shift
constraints now treat ``crst_n`` as the functional ones do.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flat timing, func, SS, setup WNS
     - -6.0 ps (4 ends)
     - +4.0 ps
   * - flat timing, func, FF, hold WNS
     - +2.0 ps
     - +2.3 ps
   * - partition, setup SS (sign-off)
     - +23.5 ps
     - +11.1 ps
   * - partition, hold FF (sign-off)
     - +1.8 ps
     - +2.4 ps
   * - partition, hold buffers
     - 6.90%
     - 6.88%
   * - partition, shift setup SS (flow)
     - +6,273.7 ps
     - +472.8 ps (the new max delay)

The partition's whole sign-off on the new layout ended in SIGNOFF PASS
(26 checks passed, 8 not applicable), with 5.81 mW on the workload and the
figures recorded in ``runs/signoff.csv``. Its mutation check caught 29 of
30 and 19 of 20 mutants; the survivors are listed in the README.
