r27: release 2.4, an apply that meets the exchange reset loads after it, laid out at both grades
=================================================================================================

Release 2.3 took the exchange side of the apply handshake out of the
exchange reset. ``rxb_exchange_regs`` then set ``apply_ack`` from the
synchronized request in every cycle, also while the top was in its exchange
reset, whose reset of the shadow wins over the load. A request that reached
the exchange side in the top's reset, which lasts until about six ``xclk``
edges after ``xrst_n`` rises, was acknowledged without a load: APPLY read 0
and the written geometry was lost. At power-up with ``frst_n`` released
first, an apply of a geometry with core 3 disabled left the reset geometry
in the shadow, and core 2's writer then waited for a position of core 3.
Release 2.2 had held the acknowledge low in the reset, which also dropped
an acknowledge that was already high. This run repairs the fault, adds
three bench cases, lays out both tops anew and signs off all four levels in
one whole ``make signoff``.

Repair and bench cases
----------------------

The acknowledge may fall during the exchange reset but not rise
(``apply_ack <= apply_seen & (rst_n | apply_ack)``). A request that arrives
in the reset loads the shadow in the first cycle after it, and an
acknowledge that is already high stays high until the request falls, so
release 2.3's case of a short top reset around an apply still passes. Both
top configurations give the apply request's crossing and the acknowledges
the reasons that are now true. The four-state reset check of the RTL passes
(112 of 112 control signals known).

The ``reset_x`` run gains three cases: a power-up with ``frst_n`` released
first and GEOM_START 0x0700 (core 3 disabled, tied off, ``crst3_n`` kept
asserted) applied under ``xrst_n``, followed by traffic on cores 0 to 2; an
apply written while ``xrst_n`` is held until every port has closed; and the
APPLY write's address phase taken at the first ``fclk`` edge after
``xrst_n`` rises, with the release stepped across one ``fclk`` cycle in 10
steps. On the RTL before the repair:

.. code-block:: text

   ERROR power-up with core 3 off: APPLY reads 0 in poll 2, 15.0 ns after the write, with xrst_n still low
   ERROR power-up with core 3 off: shadow 0f001e44, 07001e44 applied before the cores started (reset geometry 0f001e44)
   ERROR power-up with core 3 off: core 2 still has 1139 words to write, 0 rectangles to issue and 0 words to read after 4000 core cycles, with core 3 disabled
   ERROR apply under a held xrst_n: APPLY reads 0 in poll 2, 15.0 ns after the write, with xrst_n still low

.. list-table::
   :header-rows: 1

   * - RTL, periods
     - power-up, core 3 off
     - held ``xrst_n``
     - release sweep
     - ``reset_x``
   * - before the repair, base
     - 4 failing lines
     - 2 failing lines
     - 3 of 10 steps fail
     - fail
   * - before the repair, fast
     - 4 failing lines
     - 2 failing lines
     - 2 of 10 steps fail
     - fail
   * - repaired, both
     - pass
     - pass
     - pass
     - pass, also with seeds 7 and 12345

The release sweep fails on the old RTL only where the APPLY write's data
phase ends less than about four ``xclk`` periods after the release (under
3.22 ns at the base periods and 2.93 ns at the fast ones). Its check that
APPLY does not read 0 before the top can have left its reset never fired
there, so the sweep rests on its SHADOW check. ``reset_x`` now starts from
the power-up with core 3 off; the other eleven runs keep the standard
power-up. The run takes about 2 s longer at -O0 (7.0 to 9.0 s).

Layout
------

The repair touches the top only, so both partitions were rebuilt unchanged
(their final DEFs equal run r26's). Both tops were first laid out with the
flow of release 2.3, and both came out of the tree builder differently.

At the base top, hold repair took 4,707 buffers, 10.40% of the top's cell
area against its budget of 10% (3,361 and 7.51% in run r26). The new
buffers sat on the bank arbiters' registers (+463) and on the stall
counters (+118). Tracing the partitions' ``xclk`` pins after the tree
showed partition 2 about 27 ps ahead of the other three at both corners.
Its first-level buffer stood 7 µm from its leaf buffer, where the other
partitions' leaves hang at the ends of 90 to 145 µm of trunk:

.. code-block:: text

   partition pin     FF, r26   FF, first layout   SS, r26   SS, first layout
   partition0/xclk   118.7     115.2              189.7     184.3
   partition1/xclk   116.7     116.0              189.6     184.8
   partition2/xclk   114.3      88.3              188.6     159.3
   partition3/xclk   116.0     115.3              185.1     186.5

At the fast top, the bound from ``xrst_n`` to its first synchronizer stage
missed by 4.1 ps in the flow's final report. The builder had added a trunk
level below the root and made the two trunk levels ``BUFx4`` to
``BUFx12``. The partitions' pins came at 171 to 174 ps at SS, against 162
to 173 ps in run r26, and the register mean, which the builder balances to
the partitions' own registers, at 363.1 ps against 353.5 ps. Two probes of
the tree stage on the same placement showed where the mean comes from. With
the partitions' clock pins taken off the tree, the top's own registers came
out at a mean of 268.5 ps at SS against 341.3 ps with them (this probe kept
the fabric fence and ran at 4 threads, so its figures differ from the
flow's). Driving the four partitions instead from a buffer of their own at
the pin, over the trunk wires alone, put their pins at 172 to 216 ps at SS
in the same kind of probe, later than the builder's tree, so no separate
trunk was pursued.

Two changes followed, both after the tree is built:

- A partition pin more than 8 ps earlier at FF than the median of the four
  gets a buffer of its own beside the pin, fed from the tree net that
  brings it closest to that median. Each candidate net is connected and
  timed, with the error at FF weighed three times that at SS. The
  imbalance is wire, which changes little between the corners, so a chain
  of buffers would match one corner only. At the base top, partition 2
  takes its own leaf net again behind a ``BUFx8``: 13.2 ps early at FF and
  0.4 ps late at SS against the median, and 90.3 to 94.2 ps for the four
  pins at FF after routing.
- The fast top sizes the two trunk levels below its root to
  ``BUFx16f_ASAP7_75t_L``. In a probe on the same tree, one level took the
  register mean from 363.1 to 354.6 ps and two levels to 344.3 ps, with
  the register range from 359 to 372 ps to 335 to 357 ps.

The first balancing aimed at the latest partition pin. At the fast top it
moved three partitions later by up to 15 ps at SS; the partitions hold
three quarters of the exchange registers of both levels, so the flat bound
from ``xrst_n`` fell to +4.5 ps while the top alone kept +10.5 ps at
sign-off. Aimed at the median, it moves no fast partition, and the base
top's partition 2 takes the same net, so the base layout did not change.

.. list-table::
   :header-rows: 1

   * - layout (flow's final report unless named)
     - setup, SS
     - hold, FF
     - ``xrst_n`` bound
     - hold buffers, top
   * - base, release 2.3's flow
     - +30.2 ps
     - +7.8 ps
     - not binding
     - 10.40%
   * - base, partition 2 balanced
     - +30.5 ps
     - +8.1 ps
     - not binding
     - 8.84%
   * - fast, release 2.3's flow
     - -4.1 ps
     - +8.3 ps
     - -4.1 ps
     - 6.08%
   * - fast, trunk sized, balanced to the latest pin
     - +8.9 ps
     - +8.6 ps
     - +12.0 ps; flat +4.5 ps (own check)
     - 4.23%
   * - fast, trunk sized, balanced to the median
     - +9.6 ps
     - +8.6 ps
     - +16.1 ps; flat +16.5 ps (own check)
     - 6.37%

The base top keeps more hold buffers than in run r26 (8.84% against
7.51%), within its budget of 10%. Most of the rest of the rise sits on the
registers of the side ``w`` bank arbiters (+138 buffers against run r26),
and it was not traced further.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran once in a fresh clone
of commit 24c507d, placed beside the working checkout, with an empty build
folder. Every step passed in 93 min of wall time, with trial sign-offs and a
CI run beside it for part of that time. The base grade's final DEFs equal
those of the trial layout built in the working checkout at 8 router
threads, whose digests ``make base-digests`` now checks
(``runs/r27_final_def.sha256``), and the fast top's final DEF equals its
trial's. Commits after 24c507d change only documents, run records,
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

Figures against release 2.3
---------------------------

From the sign-off command and the own checks of runs r26 and r27. Top
figures rest on the typical-only SRAM views and are estimates. The
partitions' layouts are equal in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - base, r26
     - base, r27
     - fast, r26
     - fast, r27
   * - top setup, SS / hold, FF
     - +30.4 / +7.5 ps
     - +30.4 / +8.0 ps
     - +3.2 / +7.4 ps
     - +9.8 / +8.4 ps
   * - ``xrst_n`` bound, top / flat / flat reference insertion
     - not binding / +58.4 ps / 377.5 ps
     - not binding / +58.6 ps / 376.5 ps
     - +3.2 / +7.1 ps / 350.9 ps
     - +12.2 / +16.5 ps / 340.0 ps
   * - flat setup / hold, func (own check)
     - +5.9 / +6.2 ps
     - +6.1 / +6.2 ps
     - +7.1 / +5.1 ps
     - +16.5 / +5.1 ps
   * - hold buffers, top
     - 7.51%
     - 8.84%
     - 6.31%
     - 6.37%
   * - ``xclk`` skew / insertion, flat, SS
     - 39.9 / 390.5 ps
     - 36.7 / 390.4 ps
     - 23.9 / 359.4 ps
     - 29.1 / 352.1 ps
   * - ``fclk`` skew / insertion, SS
     - 5.2 / 196.9 ps
     - 9.1 / 210.3 ps
     - 10.7 / 245.8 ps
     - 12.9 / 225.8 ps
   * - static drop at the top, VDD / VSS
     - 0.95% / 0.91%
     - 0.98% / 0.97%
     - 0.96% / 1.01%
     - 0.89% / 0.94%
   * - power, all levels / leakage, TT
     - 152.5 / 2.40 mW
     - 152.5 / 2.40 mW
     - 169.1 / 2.45 mW
     - 169.1 / 2.45 mW
   * - synthesized cells, top
     - 11,774
     - 11,863
     - 11,786
     - 11,879
   * - placed function cells, top
     - 20,325
     - 20,707
     - 19,918
     - 20,068

The base top's ``fclk`` insertion rose because the flow now puts a
``BUFx2_ASAP7_75t_L`` port buffer back at the ``fclk`` pin there too, as it
did at the fast top in run r26; the step that restores port buffers was
left as it is.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 24c507d with an empty HOME passed
in 214 s while the release run used 8 cores beside it; every part passed.
On a clean clone of commit 3abe559, which names the release, it passed in
204 s (``ci: 204 s in all``), bound by the top's mutants (203 s).

Not done
--------

The bench cases were not run on gate-level netlists outside the sign-off
command's gatesim check. No further build was made to see how far the fast
top's register mean spreads with the sized trunk. The base top's hold
buffers beyond partition 2's paths were not traced to their cause.
