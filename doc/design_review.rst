=============
Design review
=============

The table below lists every fault found in the plan and the design, each
with a case that shows it, its severity, the fix now in the specification,
and the testbench run or flow run that checks the fix. Rows R1 to R10 were
found before design work. Rows C1 to C6 were found later in the revised plan
and changed its architecture. Rows R11 to R16 were found while the design
was built and laid out. Rows F1 to F9 were found at RTL freeze by reading
the specification, the runs and the constraints, and each was then run on
the design; F10 and F11 were found while fixing them. Rows G1 to G3 were
found at release 1.0, and rows H1 to H5 in the plan for spare cells. Rows
J1 to J3 and K1 to K4 were found in the plan of release 1.2, and rows L1 to
L5 at release 1.2. Rows M1 to M4 were found on release 1.3, and rows N1 to
N5 in the plan of release 2.0, which adds the fast grade. Rows O1 to O5 are
faults that stay open, wholly or in part, with the reason in their Fix
column.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - P0 reads words 96 to 98 of side e0-e while P1 writes address 195 on
       the same bank. If the write won, the registered hold would reach P0
       only after its next read had left, and two words would arrive in one
       cycle, so one is lost or read twice.
     - high
     - Reads are never refused. They take the bank whenever they meet a
       write and come back after two cycles in the order sent. A losing
       write waits in the top, and the partition holds its next write until
       the bank's ready, which is registered, is high again.
     - banks
   * - R2
     - Core 1 queues reads of row 9, posts position 10 and holds
       ``rd1_ready`` low. The position lets core 0 write row 13 into the
       same slot first, and core 1 reads row 13 as row 9.
     - high
     - Each position word is stamped with the core's request count and
       released only after the walker has issued every earlier request.
     - position
   * - R3
     - Core 0 starts late and has posted no position yet. Nothing stops
       core 1 from filling slot 0 with row 4 before core 0 has read row 0
       there. A core that stays silent for long also makes the 7-bit row
       comparison wrap.
     - high
     - Core enables, every enabled core at the start row after reset, a
       disabled core ignored, and a distance of more than 60 rows flagged.
     - scoreboard
   * - R4
     - The exchange side resets one cycle after ``xrst_n``, but the core
       side drops its readies up to three core cycles later, so up to three
       transfers go into logic in reset.
     - high
     - The core side closes its ports first and the exchange side resets
       after it. The fixed delay first chosen was replaced by the handshake
       of C6.
     - reset_x
   * - R5
     - With 10 entries, an ordinary 5-bit Gray counter changes three bits
       when it returns from 11010 to 00000. A synchronizer that samples during
       that step can see 14 entries in a FIFO of 10.
     - high
     - Pointers run over the 2N middle codes of the reflected sequence and
       reset to 16-N.
     - workload, Gray skew script
   * - R6
     - Once an apply has toggled the request, a fabric reset puts the toggle
       back to 0. The exchange takes that change for a new apply and loads
       the registers that the reset has just cleared.
     - medium
     - A 4-phase apply from a transfer register that ``frst_n`` does not
       reset. A fabric reset leaves the shadow as last applied, and an
       exchange reset returns it to the reset geometry.
     - reset_fabric, registers
   * - R7
     - No register of the top is clocked by ``cclk{k}``, so the
       partition's own clock insertion adds to its core-side outputs at the
       top. Only 909 - 455 - 27 = 427 ps remain there for the whole path.
     - medium
     - A 250 ps limit on the partition's ``cclk`` tree, flops driving every
       core-side output, and a partition output budget that includes the
       tree.
     - top placement
   * - R8
     - A 35 × 141 µm partition at 58% reaches 63.5% once its 3,900 flops
       are swapped to SDFHx1 (273 µm² more).
     - medium
     - The partition is sized from its synthesized cells with every flop as
       SDFHx1 and the clock gates in: a core of 21.816 × 175.77 µm at 57.9%,
       in a 548.694 × 182.898 µm outline (specification, Die outline).
     - floorplan check, runs r01 and r04
   * - R9
     - With ``sb_*`` on the east edge, P3's scoreboard pins sit 2 µm from the
       die edge and can be reached only from M6 and M7 over P3.
     - medium
     - The scoreboard pins move to the west edge, where every partition
       faces a gap or the west channel. The bank interfaces that lead
       nowhere (P0 west, P3 east) get tie-offs in the top.
     - floorplan check, top placement
   * - R10
     - The shortest FF path to an SRAM data input, about 46 ps, falls short
       of the 65 ps that hold asks for. Fixing it on all 2,484 SRAM inputs
       costs about 363 µm² of buffers, twice the top's hold budget.
     - medium
     - The SRAM clocks are tapped about 30 ps ahead of the registers at FF.
       The offset is planned and is reported separately from the register
       skew.
     - hold-buffer script
   * - C1
     - Core 1 decodes row 6 while core 0 is on row 4, and requests core 0's
       row 6 from slot 2, which still holds row 2. The read returns row 2
       as valid data. The same happens for a word still in a FIFO or a held
       entry.
     - high
     - Done marks per side and kind, moved at the SRAM write. The walker
       holds a word until its row is marked.
     - hold
   * - C2
     - All cores are near row 100 with start row 0 when ``crst1_n`` is
       pulsed. For core 0's row 101, signed7(101 - 0) = -27 <= 3, so core 0
       writes on over live rows, and the distance of about 28 rows raises
       no error.
     - high
     - A position-valid bit per core, cleared by its reset and set by its
       next position. An enabled neighbor's writer waits while it is clear.
     - reset_core
   * - C3
     - ``xrst_n`` alone at row 40 resets every position to 0. Each core's
       next word is row 40 data, stuck behind the limit, and the position
       words that would free it are queued behind that data, so all write
       ports hang.
     - high
     - The core side kept its last position and completion marks through
       an exchange reset and replayed them before it opened its ports. That
       replay was itself a fault (F1, F10) and is gone: positions are
       cleared, each core posts its position again after ``rd_restart``, and
       position words pass data words that wait on the limit.
     - reset_x
   * - C4
     - Core 1 queues four 64-row reads and then a position word and write
       data. The position waits about 256 cycles for the reads, and
       ``wr1_ready`` stays low for most of them. With ``rd1_ready`` also held
       low, both ports hang.
     - high
     - Position words leave the FIFO head for a 2-entry pending queue, and
       the data words behind them go on.
     - position, workload
   * - C5
     - Core 1 reads four-word rectangles alternating between kinds (banks 0,
       1, 2, 0, 0, 1, 2, 0) while core 0 writes the same side. With one held
       entry per side, three writes complete per four cycles, 810 words per
       1,000 core cycles against 1,000.
     - high
     - One held entry and one ready per bank, so writes to the other banks
       go on while one waits.
     - banks, workload
   * - C6
     - A droop stretches ``cclk`` to 850 MHz. Three core cycles then take
       3.53 ns, longer than a fixed 4 X delay of 3.37 ns, so a word can be
       accepted after the exchange side has entered reset.
     - high
     - The exchange side resets only after the core side has acknowledged,
       through a synchronizer, that its ports are closed.
     - reset_x (sub-case F5 c, core clocks from 850 to 1,100 MHz)
   * - R11
     - The top's exchange logic reset as soon as the pipelined ``xrst_n``
       arrived, while each port closed only after its handshake. In that
       time a port could accept a word or a rectangle into logic that was
       already in reset.
     - high
     - The top holds a reset request until every partition reports
       ``sb_xreset``, drives the partitions' ``xrst_n`` from it, and resets
       its own exchange logic only from the request and all four
       acknowledgements together.
     - reset_x (a 40-cycle pulse, and a pulse of one ``xclk`` cycle in
       sub-case F5 a)
   * - R12
     - Done marks reset to start row - 1. A row 64 or more ahead of that
       mark gives a non-negative signed7 difference, so after a reset such
       a row looked written before any write.
     - high
     - A valid bit per mark, cleared by the writer's core reset and set by
       the first completion word of its kind. The walker holds a word while
       its kind's bit is clear. An exchange reset keeps applied marks
       (F1).
     - hold (the start row after a core reset; no run reads a row 64 ahead)
   * - R13
     - The partition's core-side inputs had a minimum input delay of
       -250 ps against the mean clock arrival. No buffering closed that
       hold window inside the setup window.
     - medium
     - The core-side inputs are timed against the partition's ``cclk`` pin
       with a minimum of 0, so the partition covers its own tree
       (specification, Partition port budgets).
     - partition hold timing, run r06
   * - R14
     - Turned (R90 and R270), the SRAM pairs left the router no access
       point on any of their 4,662 signal pins.
     - high
     - The SRAMs stand upright in facing pairs (MY and R0) around 12 µm pin
       channels, three pairs of an edge in one row, in the 3:1 outline
       derived from the partition's cell area.
     - runs r03 and r04
   * - R15
     - In shift mode the partition timed ``crst_n`` with hold from a
       minimum input delay of 0, so hold repair put about 430 ps of buffers
       ahead of the reset synchronizer, and flat timing missed the
       functional bound on that input by 6 ps.
     - medium
     - ``crst_n`` is asynchronous in every mode, bounded by one ``cclk``
       period with its hold check removed.
     - flat timing, run r08
   * - R16
     - Each partition's current reaches the top's grid at the middle of
       its M5 supply pins. With M7 pairs every 10.8 µm the top's static
       drop was 4.5% against its 2.5% share.
     - high
     - M7 pairs every 3.6 µm at the widest allowed width and M6 straps
       widened to the same width.
     - top sign-off, run r09
   * - F1
     - Core 0's completion word of row 40 is accepted, and ``xrst_n`` comes
       before its SRAM write. The core side replayed row 40 as the last
       accepted mark, so core 1's reissued read of row 40 issued at once
       and returned the slot's older contents as valid data.
     - high
     - Applied marks describe the SRAM contents and are kept through an
       exchange reset; pending marks are dropped with their held writes.
       Nothing is replayed. The core learns of the reset by ``rd_restart``
       and writes again every row after the marks that MARKS_k shows.
     - hold (sub-case F1), reset_x
   * - F2
     - The message model stopped on purpose at an exchange reset, because
       its cores did not reissue rectangles, and its run without one was
       cut at its time limit with no verdict.
     - medium
     - Both models follow the specified core rules, and the message model
       is cut to two cores and one reset a run. Each run ends without an
       error within two minutes. What the cut leaves out is listed in the
       models' README and below (row O4).
     - ``make model``
   * - F3
     - Core 1's wr FIFO is held by the scoreboard with a position word
       behind the held data while its read side issues 130 rectangles. The
       8-bit stamp wraps, the position is never released, and both
       neighbors' writers wait for good.
     - high
     - The core side holds ``rq_ready`` low once 127 rectangles have been
       accepted after a position word that is still in its wr FIFO.
     - position (sub-case F3), ``sb_pipeline.m``
   * - F4
     - Every core is near row 70 when ``xrst_n`` pulses. Positions returned
       to the start row with their valid bits set, so a writer's row 70
       compared as allowed through the 7-bit wrap.
     - high
     - An exchange reset clears every position-valid bit. Each writer waits
       until its enabled neighbors post again.
     - scoreboard (sub-case F4), ``positions.m``
   * - F5
     - A one-cycle ``xrst_n`` (R11), a second request while the four
       acknowledgements of the last are high, and the close handshake with
       a stretched core clock (C6) rested on reasoning.
     - medium
     - None needed in the design. All three are simulated with traffic,
       with core clocks of 850 to 1,100 MHz.
     - reset_x (sub-cases F5 a to c)
   * - F6
     - Two partition mutants (walker lane mask, write controller stamp
       write) were called equivalent on proofs run outside the repository.
     - low
     - A committed proof, run by ``make mutant-proof``, which CI runs with
       its bad inputs (``make mutant-proof-fails``) as the part
       ``mutant-proof``.
     - ``make mutant-proof`` in CI (see the README for its result)
   * - F7
     - This table said that every row had a fix, while the specification's
       limitations and the models' open cases had none.
     - low
     - Faults without a fix in the design have rows O1 to O4, marked open.
     - this table
   * - F8
     - The flow had no ECO stage, although the last violations belong in
       one.
     - medium
     - ``6_eco`` on each level times the routed database on its extracted
       wires at every corner and repairs setup, hold and limits, rerouting
       the changed nets.
     - runs r10 and r11
   * - F9
     - The top's VSS drop was 2.48% of its 2.5% share, because each
       partition's current entered the top's grid at one node per M5 pin.
     - medium
     - The partition's M5 supply pins are cut at every M6 crossing of the
       top, so the current enters at each via.
     - top sign-off (IR), run r10
   * - F10
     - A position was released once the walker had issued the rectangles
       before it. Core 1's words of row 9 are read but still in its FIFOs
       when ``xrst_n`` comes; its position 10 already let core 0 write row
       13 over them, so the reissued rectangle returns row 13 as row 9.
     - high
     - Positions are released against the count of rectangles whose
       ``rd_last`` the core has taken, passed to the exchange side in Gray
       code.
     - position, reset_x, ``positions.m``
   * - F11
     - A core that offered a data word before an exchange reset had to keep
       it offered, so the reopened port took it before the core could post
       its position again. Two neighbors doing so wait on each other.
     - high
     - The readies rise one cycle after ``rd_restart``, and the core may
       withdraw an offer once it sees ``rd_restart``.
     - reset_x (the ``rd_restart`` monitor)
   * - G1
     - The write controller's stamp-write mutant of the pending position
       queue survived the mutation check, and its proof stayed undecided.
       The proof had been given a different mutant (every stamp into slot
       0), which the bench already catches; the survivor writes slot 1's
       stamp whenever a position enters slot 0, which is never read, since
       slot 1 is empty then.
     - medium
     - No design change. The survivor stays because it is equivalent: slot
       1 only ever fills while slot 0 is full, so a stamp written into an
       empty slot 1 is overwritten before it is read. ``make mutant-proof``
       proves it in the write controller (4 s), where the whole partition
       stayed undecided after 3,600 s. The bench now checks the stamp rule
       with two positions waiting and rectangles before, between and after
       them, each release against the cycle of the ``rd_last`` before it,
       and the partition's sign-off plants the slot-0 variant as a fault
       that the bench must catch.
     - position (two waiting positions), partition sign-off (faults),
       ``make mutant-proof``
   * - G2
     - The bench tied ``hready`` to the slave's own ``hreadyout``, so an
       address phase under another subordinate's wait state never ran, and
       a slave that took it would take a transfer twice or the wrong write
       data.
     - low
     - No design change was needed. Every run now stretches data phases of
       an imaginary second subordinate with random ``hsel``, ``htrans``,
       ``haddr``, ``hwrite``, ``hsize`` and ``hwdata``, and a register model
       checks every access. Other inputs that were held still (``hsize``
       above a word, SEQ transfers, unused write data bits, ``rd_ready``
       while no word is offered, ``scan_in``) now vary.
     - every run, registers (writes under wait states); top coverage 100%
       of branches
   * - G3
     - Release 1.0 had no spare cells, so any fix after tape-out needed new
       base layers at both levels.
     - medium
     - Spare groups in both levels' base layers, one in each unit's region,
       and spare ports on each partition (see Spare cells in the
       specification).
     - floorplan check (spares), ``make spares``, both levels' sign-off,
       run r12
   * - H1
     - A spare flop with every input tied sits on no chain, so the floorplan
       check and the scan shift report it, and a plain DFF fails the scan
       swap check.
     - high
     - Spares are made after the first global placement and before the
       stitching. Spare flops are SDFHx1 on their unit's clocks and join
       their clock's chains; only their data pin is tied.
     - floorplan check (scan chains), scan shift of both levels, run r12
   * - H2
     - ``make`` resynthesizes from ``rtl/``, and routed databases are not
       committed. Once a change edits the RTL in place, the released layout
       can no longer be rebuilt as the start of the frozen check, and a
       change built in the same folder overwrites its start.
     - high
     - Closed by release 1.2. The released RTL, constraints and scripts
       stay as they are; the change is a patch in ``eco/`` applied to a
       copy, with its own configuration and build folder (Metal-only
       changes in the specification).
     - release run r16: frozen check of ``rxb_top_eco1`` from a clean
       checkout
   * - H3
     - The ECO stage repairs timing and places cells, and its input has no
       fill, so every fill cell and repair would count as a base-layer
       change in the frozen check.
     - high
     - Closed by release 1.2. The metal-only script starts from the
       released final database with fill, and only reconnects and
       reroutes; no cell is added, removed, moved or resized.
     - release run r16: frozen check of ``rxb_top_eco1`` (base layers)
   * - H4
     - The partitions have no input from the registers, and a metal-only
       change cannot add pins, so no change that software drives could
       reach a walker or an aligner, nor differ between the four instances.
     - medium
     - Each partition has ``sb_spare_in`` (4) and ``sb_spare_out`` (2) on its
       scoreboard band. At the top every spare input has a tie cell of its
       own beside its pin.
     - floorplan check (pin sides), both levels' sign-off (structure
       lists the spare ports), run r12
   * - H5
     - The kit has no mux cell, so a group that names a 2:1 mux fails when
       it is made.
     - low
     - An AO22 stands in for the mux.
     - ``make spares`` (every group complete)
   * - J1
     - CI takes 25 minutes against its 20-minute aim; the top's bench,
       coverage and mutant builds run one after another.
     - medium
     - The independent parts run side by side within the machine's cores,
       and no check is dropped. Release 1.2 still took 29 minutes (L4).
       Closed at release 1.3, where the bench compiles in under a minute
       and CI takes 331 s.
     - CI times in runs r16 and r18
   * - J2
     - The top's hold buffers rose from 6.24% to 7.91% between releases 1.0
       and 1.1 with no cause shown.
     - low
     - The endpoints that took the new buffers, and the cause, are named.
     - run r14
   * - J3
     - The top's spare picture labels the reset group away from its cells.
     - low
     - Each group is labelled at the centre of its own cells.
     - ``doc/img/rxb_top_spares.png`` (release 1.2)
   * - K1
     - The frozen start is whatever make last rebuilt, perhaps at another
       thread count, so the frozen check can pass against a start that
       differs from the masks of release 1.1.
     - high
     - The change's script and patch are no input of the release 1.1
       stages; the start is rebuilt at the release's thread count, and
       make refuses a start whose final DEF differs from the digest of
       run r13 (``eco/rxb_top_1.1.sha256``).
     - release run r16 (start digest checked)
   * - K2
     - The new bit's hold in scan shift is not budgeted: the ``xclk`` tree
       is longer than the ``fclk`` tree, and a metal-only change can add
       no hold buffer.
     - high
     - ``hwdata[2]`` is taken behind its port buffer. The new paths were
       timed in both modes at SS and FF before routing; the column errors'
       clear taps the existing hold chain, and shift hold is met without an
       exception.
     - run r15 (before and after slack), the change's sign-off
   * - K3
     - The change's sign-off would judge release 1.1's RTL and bench, and
       its crossing entry would not name the new register.
     - medium
     - The change's configuration names the patched copy's description,
       RTL and bench; its crossing entry names the spare flop as the
       netlist names it.
     - the change's sign-off (rtl, bench, coverage, mutants, crossings),
       run r16; the targeted mutants of the new logic
       (``make eco1-mutants`` at tag ``v1.2``, ``make snap-mutants`` from
       release 1.3)
   * - K4
     - The tie nets are dont_touch, and the router moves neighbouring
       wires, while no repair is allowed.
     - medium
     - Only the five tie nets that the change uses lose dont_touch. The
       change routes on M2 to M5 only. There the router still moves one
       M4 jog of one untouched neighbour (``net11241``) in the release's
       rebuild; the sign-off bounds the rerouted nets at 23, the 22 that
       the change touches and that neighbour.
     - the change's frozen figures (nets_rerouted), its hold at FF
   * - L1
     - The bound on rerouted nets was raised after routing, from the 22
       nets of the netlist analysis to the 23 that the router gave, and
       untouched nets were free to move while the changed nets routed.
     - medium
     - The specification's metal-only procedure bounds the rerouted nets
       by the analysis before routing, never raised afterwards, and holds
       every untouched net near the change (special wiring) while the
       changed nets route. Release 1.2 stays as it was signed off.
     - the specification (Metal-only changes); release 1.3 makes no
       metal-only change
   * - L2
     - The same change rerouted 22 nets in its trial and 23 in the release,
       at pinned thread counts, and the cause was not found.
     - low
     - None for release 1.2. A later change records its start's DEF digest
       and its script's commit in the trial as in the release run.
     - the specification (Metal-only changes); run r16
   * - L3
     - The release commit's ``make signoff`` was not run whole: one step
       failed, and only that step was run again after its fix.
     - medium
     - A release run passes whole on the release commit, or on one after
       which only documents and records change. A failed step is fixed and
       the whole run repeated.
     - release run r18
   * - L4
     - CI still takes 29 to 31 minutes (J1): each of three sign-off calls
       compiles the patched bench, whose one large coroutine compiles four
       times slower.
     - medium
     - The bench's tasks are static methods of one class, which the
       simulator compiles once each instead of inlining them at every call,
       and no check is dropped.
     - CI times in run r18
   * - L5
     - Releases are named only by tags, which a fresh checkout of main
       lacks.
     - medium
     - The README names each release's commit beside its tag.
     - README (Release notes)
   * - M1
     - The top's hold buffers rose from 7.91% to 8.32% of its cell area
       between releases 1.2 and 1.3. Their cause, more hold delay at bank
       group 0's SRAM inputs, was named but not shown.
     - low
     - The hold buffers of runs r16 and r18 are recorded by endpoint group,
       with the clock arrival of bank group 0's SRAMs in both. Most of the
       new buffers sit on the inputs of SRAMs whose clock pins hung only 6
       to 25 ps ahead at FF when the tree was built. The fast grade's SRAM clock
       offset (40 ps at FF, 70 ps at SS) is set from that record.
     - run r19
   * - M2
     - Between releases 1.2 and 1.3 the top's static drop rose from 0.80% /
       0.88% to 0.92% / 0.97% (VDD / VSS), and its ``fclk`` insertion from
       189.5 to 200.2 ps. Neither move was traced.
     - low
     - No design change. The drop at the worst points is split into the
       SRAMs' share and that of the other cells, and the cells near each
       worst point are listed. The ``fclk`` trees of both releases are
       compared buffer level by buffer level. Why the tree's root moved to
       the port stays untraced, as the run says.
     - run r19
   * - M3
     - At shorter exchange and core periods the fabric reset case, which
       wants an exchange edge 0 to 23 ps ahead of the ``frst_n`` edge, can
       miss its phase. At periods 10% shorter it ran at the nearest phase
       the clocks reach, 56 ps.
     - low
     - The bench was locked as released in 1.3, and release 2.2 only adds
       cases to it, so the case is not changed and stays a listed weakness. The fast grade's registers run reports
       which phase the case reached.
     - the fast grade's registers run log (``rxb_top_fast`` bench)
   * - M4
     - ``runs/signoff.csv`` held the rows of ``rxb_top_eco1``, which main no
       longer builds, so they could neither be renewed nor checked there.
     - low
     - The table holds only the levels that main builds: ``rxb_port``,
       ``rxb_top``, ``rxb_port_fast`` and ``rxb_top_fast``. Tag ``v1.2``
       keeps the old rows.
     - ``runs/signoff.csv`` as recorded by release run r21
   * - N1
     - Core-side port budgets scaled with the fast core period (373 ps in
       place of 410 ps on a write input, for instance) would relax what the
       interface asks of the cores, while the wires between cores and
       exchange and the cores' pin timing at SS do not get faster.
     - high
     - The fast limits keep the statement's budgets in ns, so the room
       inside the exchange shrinks by about 80 ps. The plan sizes the port
       paths on the deficits that this leaves on release 1.3's layout,
       about 74 ps on a write input across both levels and about 31 ps on
       read data out at the top, with the levers decided at the trial
       placement (specification, Speed grades).
     - the fast top's port budget items in its sign-off, the fast grade's
       flat timing check; run r20
   * - N2
     - The locked bench might miss the fabric reset case at the fast
       periods, as it did at periods 10% shorter (M3).
     - low
     - Checked and not confirmed. At the fast periods the case reached an
       exchange edge 2 ps ahead, inside its window. Its log line, which
       says both that no lag in the window is reached and that the nearest
       is 0.002 ns, contradicts itself and stays a listed weakness.
     - the fast grade's registers run log
   * - N3
     - A bench locked without a pending list would leave no way to list an
       item that the fast grade misses while it is closed.
     - medium
     - ``tb/pending`` holds one row, ``*``, so that any item may be listed
       with its figure and cause.
     - the lock check
   * - N4
     - Both grades are built from one RTL, and the base partition has no
       room left: its function cells fill 62.96% of its frozen core after
       placement, in a die of 4,050 µm², against the floorplan check's 63%.
       An RTL change made for the fast grade would also move the base
       grade's layout off release 1.3's.
     - high
     - Any RTL change for the fast grade goes behind an option that only
       the fast grade's build and design descriptions set. None was needed:
       no RTL change was made, and so far no RTL option exists.
     - ``make base-digests`` (the base grade's final DEFs equal the last
       release run's: r18's until release 2.1, r25's in release 2.2 and
       r26's from release 2.3, whose repairs change both grades alike), the fast grade's floorplan check
   * - N5
     - Run one after another, the fast grade's CI parts would double CI
       from about 20 to about 40 minutes.
     - medium
     - The fast grade's parts run beside the base grade's. Coverage and
       mutants run on the base grade alone, because the RTL is the same.
     - CI part times in the release run record (run r21)
   * - O1
     - Recovery from an exchange reset rests on the core and on software.
       A core that does not write the lost rows again leaves its
       neighbors' reads waiting, and one that does not post again leaves
       their writers waiting.
     - medium
     - Open. The exchange cannot rewrite data that it has lost; it marks
       the reset (``rd_restart``) and shows what is written (MARKS_k).
     - reset_x, hold, scoreboard
   * - O2
     - A core whose writes wait on the limit while a position word waits
       behind them stops reading after 127 rectangles. If the neighbor's
       write that would free it waits on this core's reads, both stop.
     - low
     - Open. The core duties exclude it (a core does not make its writes
       wait on reads of its own).
     - position (sub-case F3)
   * - O3
     - MARKS_k is read through the fabric, so a core's recovery waits for
       software after every exchange reset.
     - low
     - Open. A core-side view of the marks would add 32 outputs a core.
     - hold (sub-case F1)
   * - O4
     - The models leave out the drop of held writes with their pending
       marks, a core reset and an exchange reset in one run with more than
       one rectangle a core, and three cores in the message model.
     - low
     - Open. The bench covers the first; the others are beyond the
       five-minute bound.
     - ``make model``, reset_x
   * - O5
     - The fast top's bound from ``xrst_n`` to its first synchronizer
       stage counts the input delay from the mean ``xclk`` arrival, so its
       slack is about 358 ps less that arrival. Built by the same scripts
       on a partition with changed timing views, the top's ``xclk`` mean
       came out 21 to 30 ps longer and the bound missed by 37 to 51 ps at
       global route, while the top's hold buffers rose from 4.05% to
       between 6.65% and 9.17%.
     - medium
     - Open in part. The spread comes from the tree's first level and the
       trunk's layers, which the tools choose from the placement (run r23).
       Release 2.1 routes the fast top's clocks on M6 and M7, with the SRAM
       hang priced for them, so the trunk no longer falls to M4; built on
       the partition with its hold padding taken back, the fast top keeps
       +14.6 ps flat on the bound, against +4.6 ps in release 2.0 (run
       r24). The first level is still the tool's choice: on the repaired
       netlist of release 2.2 the tree came out 9 ps longer at the
       reference register, and the bound keeps +4.2 ps flat (run r25). On
       the netlist of release 2.3 the first layout missed by 54 ps at global
       route, with the first synchronizer stage placed 98 µm from its pin;
       the top now moves that stage to its pin, and the fast top sizes its
       ``xclk`` root buffer up, which takes the same delay off every sink.
       The bound keeps +7.1 ps flat, but the register mean still moved by
       20 ps between builds of nearly the same netlist (run r26). On the
       netlist of release 2.4 the builder made the two trunk levels below
       the root ``BUFx4`` to ``BUFx12`` and the bound missed by 4.1 ps after
       routing; the fast top now sizes them to ``BUFx16f``, and the bound
       keeps +12.2 ps at the top and +16.5 ps flat (run r27). A trunk of
       its own to the partitions, driven from the pin over the trunk wires
       alone, came later than the builder's tree in a probe, because the
       builder balances the top's registers to the partitions' own. How
       far the mean spreads between builds with the sized trunk was not
       measured. The bound's form is the same at the base grade, which
       keeps +58.6 ps.
     - flat timing (own check), runs r22 to r27
