r25: release 2.2, five RTL repairs laid out at both grades, and a whole sign-off
================================================================================

Five faults were found in the RTL of release 2.1, each with a failing case:
a transfer in the first two ``fclk`` cycles after ``frst_n`` lost or misread,
STATUS_k showing the wr and rq FIFOs empty while a word or rectangles wait,
ports opening without ``rd_restart`` after a short exchange reset under core
resets, the SNAP clear bits changing while the exchange side samples them,
and the held snapshot registers loading twice around a one-cycle top reset.
This run repairs them in the RTL, adds a bench case for each, lays out all
four levels anew and signs them off in one whole ``make signoff``.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - cause
     - repair
   * - access after ``frst_n``
     - The register block stays in reset two ``fclk`` edges after the bus
       (2-flop synchronizer), and its address-phase registers were reset
       with it, so an address phase at those edges was dropped.
     - The address phase is taken outside the reset, and a transfer taken
       under the synchronized reset gets one wait state (``phase_wait``),
       so its data phase ends with the registers out of reset.
   * - STATUS_k [13], [14]
     - ``sb_status`` took the Gray FIFOs' own empty flags. The write
       controller's head register and up to two rectangles queued in the
       walker were not counted.
     - Both are counted (``head_valid``, ``queued``).
   * - ``rd_restart`` after a short exchange reset
     - ``exchange_closing`` was ``!xrst_n`` registered, a pulse of one or
       two ``xclk`` cycles when every partition already acknowledges, which
       the two ``cclk`` flops could miss.
     - The flag is held until the core side's ``exchange_seen`` has come
       back through a new 2-flop synchronizer.
   * - SNAP clear bits under ``frst_n``
     - The fabric reset cleared ``snap_clear`` and ``snap_clear_errors``
       while the exchange side read them unsynchronized.
     - They take no reset and load only with a new request.
   * - snapshot reload after a one-cycle top reset
     - The reset cleared the acknowledge and the synchronizer's second
       stage while the first still held the request.
     - The exchange side of the snapshot handshake takes no exchange reset.

Items 4 and 5 cannot be seen in a two-state simulation, so two assertions
in ``rxb_exchange_regs`` check them: the clear bits stay stable while the
request can be sampled (``clear_bits_held``), and a load happens only where
the request has just arrived (``one_load_per_request``). The bench drives
both cases. On the RTL of release 2.1 with these assertions, the bench's
own cases fail as follows (base periods):

.. code-block:: text

   reset_fabric: ERROR read of STATUS_2 at E1 after frst_n: 0 wait states, 1 expected
   scoreboard: ERROR one data word held at the write head: ... status 0111 ... stall 80
   reset_core: ERROR core 1: ports open again after an exchange reset without rd_restart
   %Error: rxb_exchange_regs.sv:108: Assertion failed ... clear_bits_held (21 times in registers)
   %Error: rxb_exchange_regs.sv:112: Assertion failed ... one_load_per_request (9 times in reset_x)

Item 3 lost the pulse at 4 of 128 openings at the base periods and 9 at the
fast ones. With the repairs all twelve runs pass at both grades' periods,
also from random and all-ones starts. The simulated ``xclk`` cycles of the
twelve runs rose by 11%.

The sign-off configurations changed with the RTL: the partition's handshake
synchronizers include ``exchange_seen``, the tops' snapshot request is a
crossing of its own without the exchange reset, and the reasons of the
clear bits and the snapshot registers state why they hold. The reset check
watches the two clears, as the fabric bit now takes no reset; it was seen to
fail on that bit first.

First attempt
-------------

The whole sign-off of commit 7944a61 failed two checks, both made by this
release, and was stopped after the base grade:

.. code-block:: text

   SIGNOFF FAIL rxb_port (not signed off): 27 passed; failed: gatesim
     fail synth/test=workload: fails from seed1, seed3, ones: %Error: rxb_exchange_regs.sv:97:
     Assertion failed in rxb_tb.dut.exchange_regs.clear_bits_held
   SIGNOFF FAIL rxb_top (not signed off): 27 passed; failed: structure, levels
     fail listed: 1 [[allow]] names that match no finding: constant_output hreadyout

The assertions fired at time 0 from a start state that no reset had set,
and ``hreadyout``, now driven by a flop, was still listed as a constant
output. The assertions now wait for 16 cycles of exchange reset, counted by
a variable that only they read; synthesis removes it, and both tops'
netlists stayed the same byte for byte. The list names ``hresp`` alone.
Rerun on the same layout, gatesim passed 24 of 24 and structure passed at
both tops. The base grade's final DEFs of this attempt equalled the trial
layout's.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran once in a fresh clone
of commit ed36157, placed beside the working checkout, with an empty build
folder. Every step passed in 83 min of wall time. The base grade's final
DEFs equal those of the trial layout built in the working checkout at 8
router threads, whose digests ``make base-digests`` now checks
(``runs/r25_final_def.sha256``). Commits after ed36157 change only
documents, run records, pictures and ``runs/signoff.csv``, which the run
renewed.

.. code-block:: text

   SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS rxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: all passed
   SIGNOFF PASS rxb_port_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS rxb_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: all passed
   signoff: base-digests passed
   signoff: every step passed

Figures against release 2.1
---------------------------

From the sign-off command and the own checks of runs r24 and r25. Top
figures rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - base, r24
     - base, r25
     - fast, r24
     - fast, r25
   * - partition setup, SS / hold, FF
     - +15.5 / +4.6 ps
     - +15.5 / +1.9 ps
     - +22.3 / +6.1 ps
     - +15.9 / +4.7 ps
   * - top setup, SS / hold, FF
     - +32.7 / +7.2 ps
     - +30.4 / +7.5 ps
     - +9.5 / +7.2 ps
     - +3.7 / +7.2 ps
   * - flat setup / hold, func (own check)
     - +5.8 / +4.7 ps
     - +5.9 / +6.2 ps
     - +9.1 / +6.2 ps
     - +4.2 / +5.1 ps
   * - hold buffers, partition / top
     - 4.33% / 8.32%
     - 3.70% / 8.36%
     - 4.11% / 6.76%
     - 4.02% / 6.49%
   * - SLVT share, partition
     - 0%
     - 0%
     - 8.44%
     - 6.96%
   * - ``xclk`` skew / insertion, flat, SS
     - 47.5 / 392.4 ps
     - 46.1 / 394.4 ps
     - 44.5 / 363.7 ps
     - 42.6 / 369.5 ps
   * - static drop at the top, VDD / VSS
     - 0.92% / 0.97%
     - 0.97% / 1.12%
     - 0.94% / 0.94%
     - 1.40% / 1.20%
   * - power, all levels / leakage, TT
     - 153.0 / 2.40 mW
     - 152.5 / 2.40 mW
     - 168.2 / 2.45 mW
     - 169.1 / 2.45 mW
   * - synthesized cells, partition / top
     - 9,516 / 11,776
     - 9,526 / 11,854
     - 9,546 / 11,775
     - 9,556 / 11,883

The fast top's worst setup and the fast grade's worst flat path are the
exchange reset's bound from ``xrst_n``, which follows the ``xclk`` insertion
at its reference register: 353.6 ps here against 344.3 ps in r24, which
left +14.6 ps flat. That bound was already named as following the tree
builder's first level (runs r22 and r23); the repaired netlist gave a new
placement and a new tree, and the bound came out 10 ps lower. The fast
partition's read data outputs stand behind the output clock gate, whose
registers the tree put 23 ps after the ``cclk`` mean; no tap within reach
moved them earlier (``clock: core_read.output_gate.gate kept``), and sign-off
counts the outputs at +15.9 ps. The base partition fills 63.0% of its core
after placement, at its bound of 63%.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ed36157 with an empty HOME passed in
200 s (``ci: 200 s in all``), bound by the top's mutants (200 s); every part
passed.

Not done
--------

No second build of either grade was made to see how far the fast top's
reset bound spreads between builds. The static drop of the fast top rose
from 0.94% to 1.40% on VDD at a clock buffer of the ``xclk`` tree and was
not traced further. The bench's checks of items 4 and 5 that it can see
itself (all counters cleared or none, all values from one side of the
reset) pass on the old RTL too; only the assertions catch those faults.
