# Tile-column reference exchange

The reference exchange sits between the four decoder cores of an 8K AV1
decoder. Each core decodes one 1,920-sample tile column and writes the 12 luma
and 6+6 chroma columns beside each internal edge, reconstructed and
loop-filtered, into rings of SRAM; its neighbor reads them back as rectangles,
aligned to any sample offset, for cross-edge filtering and reference fetch. A
scoreboard of each core's superblock row lets a ring slot be reused only after
both neighbors have passed it. The block is built in ASAP7 as two levels: the
port partition `rxb_port`, hardened four times, and the top `rxb_top` with 18
SRAMs in three bank groups, the bank arbiters, the scoreboard and the AHB-Lite
registers. It comes in two speed grades from the same sources, in the same
outline and pin places: the base grade at 1,188 MHz (`rxb_port`, `rxb_top`)
and the fast grade at 1,306.8 MHz for cores at 1,210 MHz (`rxb_port_fast`,
`rxb_top_fast`).

![Routed top: four partitions as full-height columns, three bank groups of upright SRAM pairs](doc/img/rxb_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the chip team's notes,
with the hand-off views and how to choose a grade, are
[doc/integration.rst](doc/integration.rst). The release notes are
[doc/releases.rst](doc/releases.rst).

## Status

Release 2.4. Both grades are laid out from the same RTL, and the sign-off
command passes whole with SIGNOFF PASS at all four levels, in both modes at
SS and FF on the extracted parasitics: `rxb_port` (28 checks passed),
`rxb_top` (29), `rxb_port_fast` (28) and `rxb_top_fast`
(29). Every own check passes at both grades, and the hand-off views
of both are written. All figures below come from one `make signoff` run from
a clean clone of commit 24c507d beside the working checkout, with an empty
build folder and 8 router threads, in which every step passed (run r27);
the commits after it change only documents, run records, pictures and
`runs/signoff.csv`. Release 2.4 makes an apply that meets the exchange reset
load once the reset has ended: the apply's acknowledge no longer rises while
the top is in reset, so APPLY reads 1 until the shadow has loaded. Both tops
have new layouts, in which the top balances a stray partition clock pin
after the tree and the fast top sizes its clock trunk; the partitions are
unchanged. The base grade's final DEFs are checked against run r27's
digests (`make base-digests`). Figures that rest on the kit's typical-only
SRAM views are estimates.

### Base grade: `rxb_port`, `rxb_top`

`xclk` 1,188 MHz, core clocks 1,100 MHz.

| target (specification) | limit | measured (run r27) |
|---|---|---|
| write / read throughput, lowest port, reads of rectangles of two or more rows (or no bank taking more than half of a side's reads) | 1,000 words / 1,000 core cycles | 1,000 / 1,000 (bench `workload`) |
| uncontended read latency | 22 core cycles | 12 (bench `latency`) |
| read round trip, leaving the partition to returning | 7 exchange cycles | 2 (RTL, 145 reads; own check) |
| setup, partition / top, SS (top: estimate, SRAM views) | 0 ps | +15.5 / func +30.4, shift +6,250.8 |
| hold, partition / top, SS and FF | 0 ps | +1.9 / +8.0 |
| setup and hold, flat across both levels | 0 ps | func +6.1 / +6.2, shift +6,431.3 / +6.2 (own check) |
| outline, top / partition | 100,356 / 4,050 um2 | 548.694 x 182.898 um, 100,355 um2 / 22.896 x 176.85 um, 4,049.2 um2 |
| SLVT share per level | 28% | 0% at both levels (own check) |
| `xclk` skew / insertion, flat | 100 / 600 ps | 36.7 / 390.4 ps at SS, SRAMs 60.2 ps early (own check) |
| `cclk{k}` skew / insertion, flat | 100 / 600 ps | 27.6 / 234.6 ps at SS (own check) |
| `fclk` skew / insertion | 80 / 350 ps | 9.1 / 210.3 ps at SS (own check) |
| hold buffers, partition / top | 8% / 10% of cell area | 3.70% / 8.84% (own check) |
| Gray-bus bit-to-bit skew, partition / flat | 420 ps | 97.1 / 115.6 ps (own check) |
| static IR drop, partition / top (top: estimate, 2 mW per SRAM) | 0.5% / 2.5% | 0.24% / 0.98% VDD, 0.97% VSS |
| power on the workload, TT (estimate), leakage in brackets | none | partition 5.87 mW (0.016); top 129.1 mW (2.33), SRAMs included |
| scan shift through every chain | all chains | 4 chains of 4,759 flops; 19 chains of 22,680 flops flat (own check) |
| control outputs known after reset, four states | none unknown | 112 of 112, RTL and netlist (own check) |
| coverage of the top's RTL / the partition's | 90% | 100% lines (580), 100% branches (233) / 100% (341), 100% (138) |
| mutants caught, partition / top | 85% all, 70% control | 29 of 30 and 19 of 20 / 30 of 30 and 20 of 20 |

### Fast grade: `rxb_port_fast`, `rxb_top_fast`

`xclk` 1,306.8 MHz (0.765228 ns), core clocks 1,210 MHz (0.826446 ns),
`fclk` and scan shift as in the base grade. The port budgets are the
statement's in picoseconds, so the room inside the exchange is 82.6 ps
shorter than in the base grade; run r20 records how the port paths were
closed without an RTL change, and run r24 how their margins were widened.

| target (specification) | limit | measured (run r27) |
|---|---|---|
| write / read throughput, lowest port, reads of rectangles of two or more rows (or no bank taking more than half of a side's reads) | 1,000 words / 1,000 core cycles | 1,000 / 1,000 (bench `workload` at 0.765228 / 0.826446 ns) |
| uncontended read latency | 22 core cycles | 12 (bench `latency`) |
| read round trip, leaving the partition to returning | 7 exchange cycles | 2 (RTL at the fast periods, 152 reads; own check) |
| setup, partition / top, SS (top: estimate, SRAM views) | 0 ps | +15.9 / func +9.8, shift +6,293.3 |
| hold, partition / top, SS and FF | 0 ps | +4.7 / +8.4 |
| setup and hold, flat across both levels | 0 ps | func +16.5 / +5.1, shift +6,399.5 / +6.2 (own check) |
| outline, top / partition | 100,356 / 4,050 um2 | the base grade's: 100,355 / 4,049.2 um2; partition 63.1% filled after placement, against its own bound of 64% |
| SLVT share per level | 28% | 6.96% partition, 0% top (own check) |
| `xclk` skew / insertion, flat | 100 / 600 ps | 29.1 / 352.1 ps at SS, SRAMs 68.6 ps early (own check) |
| `cclk{k}` skew / insertion, flat | 100 / 600 ps | 30.7 / 227.6 ps at SS (own check) |
| `fclk` skew / insertion | 80 / 350 ps | 12.9 / 225.8 ps at SS (own check) |
| hold buffers, partition / top | 8% / 10% of cell area | 4.02% / 6.37% (own check) |
| Gray-bus bit-to-bit skew, partition / flat | 382 ps | 98.6 / 117.8 ps (own check) |
| static IR drop, partition / top (top: estimate, 2.2 mW per SRAM) | 0.5% / 2.5% | 0.29% / 0.89% VDD, 0.94% VSS |
| power on the workload, TT (estimate), leakage in brackets | none | partition 6.63 mW (0.028); top 142.6 mW (2.34), SRAMs included |
| scan shift through every chain | all chains | 4 chains of 4,759 flops; 19 chains of 22,680 flops flat (own check) |
| control outputs known after reset, four states | none unknown | 112 of 112, RTL and netlist (own check) |
| coverage of the top's RTL / the partition's | 90% | 100% lines (580), 100% branches (233) / 100% (341), 100% (138) |
| mutants caught, partition / top | 85% all, 70% control | 29 of 30 and 19 of 20 / 30 of 30 and 20 of 20 |

Cell counts against the statement of work's estimates (sign-off reports of
run r27; placed counts include clock trees, buffers and hold buffers, and
leave out fill and tap cells). The spare cells, 152 in each partition and
252 at each top, are counted apart and are not part of the figure compared
with the estimates:

| level | estimate | synthesized, base / fast | placed function cells, base / fast |
|---|---|---|---|
| `rxb_port` (FIFO depth 12) | 24,000 | 9,526 / 9,556 | 12,547 / 12,824 |
| `rxb_top` alone | 16,000 | 11,863 / 11,879 | 20,707 / 20,068 |
| all levels (four partitions and the top) | 112,000 placed | 49,967 / 50,103 | 70,895 / 71,364 |

`FIFO_DEPTH` is 12, the largest accepted value and the nearest to the
estimate; the design was neither padded nor cut to meet a count.

Power of each grade on the bench's workload at TT, from the sign-off
command's power check (estimates, as the SRAMs have a typical view only and
count 2 mW each at the base grade and 2.2 mW at the fast one):

| grade | partition (each of four) | top, SRAMs included | all levels | leakage, all levels |
|---|---|---|---|---|
| base | 5.87 mW | 129.1 mW | 152.5 mW | 2.40 mW |
| fast | 6.63 mW | 142.6 mW | 169.1 mW | 2.45 mW |

The fast grade draws 11% more on the same workload, as every clock but
`fclk` runs 10% faster; its leakage rises by the partitions' SLVT cells
(0.016 to 0.028 mW each).

What stays open or weak:

- The counts miss the estimates by the amounts above (all levels 37%
  and 36% below 112,000 placed).
- The fast grade's margins are the narrowest where the statement's port
  budgets bind. The fast top's read data outputs keep +9.8 ps at sign-off,
  the exchange reset's bound from `xrst_n` +12.2 ps at the top and +16.5 ps
  flat, and the write inputs +17.7 ps flat (run r27). The bound follows
  the `xclk` register mean ps for ps, and the mean follows the tree that
  the builder makes from the placement (runs r22 to r27, review row O5).
  On this release's netlist the first layout missed the bound by 4.1 ps
  after routing; sizing the two trunk levels below the root recovered it.
  How far the mean spreads between builds with the sized trunk was not
  measured. A trunk of its own to the partitions, driven from the pin over
  the trunk wires alone, came later than the builder's tree in a probe
  (run r27).
- The base top's hold buffers rose from 7.51% to 8.84% of its cell area,
  within the budget of 10% (run r27). Partition 2's early clock pin, which
  took them to 10.40% on the first layout, is balanced by the flow; most of
  the remaining rise sits on the side `w` bank arbiters and was not traced
  further.
- The fast partition's read data registers stand behind the output clock
  gate, 23 ps after the `cclk` mean, as no tree net within reach moves them
  earlier; its outputs keep +15.9 ps at sign-off (runs r26 and r27, whose
  partition layouts are equal).
- The base partition's hold margin at FF is +1.9 ps, and its function cells
  fill 63.0% of its frozen core after placement, at the floorplan check's
  bound of 63% (the fast partition 63.1% against its own 64%). A change
  that adds logic there must make room first.
- The fast top's static drop of release 2.2 (1.40% on VDD) is 0.89% in
  this layout; the rise and the fall were not traced (runs r25 to r27).
- After the tree is built, the `fclk` port can drive more than one
  buffer, and the flow then puts a `BUFx2_ASAP7_75t_L` port buffer back at
  the pin, which drives the whole tree. The step that restores port
  buffers treats a clock port like a data port; it was left as it is. The
  fast top has had such a buffer since run r26 (245.8 ps of insertion at
  SS then, 225.8 ps now), and in this release the base top has one too:
  its `fclk` insertion rose from 196.9 to 210.3 ps, within 350 ps (run
  r27).
- Two partition mutants survive the mutation check at both grades (29 of
  30 and 19 of 20 caught, above the bars), and both are proved equivalent
  after reset by `make mutant-proof`, a CI part: the walker's lane-mask
  mutant in the partition, and the stamp-write mutant in the write
  controller.
- One targeted mutant of SNAP bit [2] survives by design, listed as
  equivalent in `tests/cases/snap_errors_mutants.txt`: byte lane 0 stuck
  at 1 in the register's load, proved equivalent by `make mutant-proof`
  (in CI).
- Two of the repaired faults, the SNAP clear bits under a fabric reset and
  the snapshot's second load after a one-cycle top reset, cannot be seen in
  a two-state simulation. Two assertions in `rxb_exchange_regs` catch them
  in the bench's runs; the bench's own checks of those cases (all counters
  cleared or none, all values from one side of the reset) pass on the
  faulty RTL too. The short exchange reset case misses the fault at 4 of
  128 port openings on the faulty RTL with the default seed, so it rests on
  the seed and the clocks' drift.
- The bench's case of a short top reset around an apply fails on the RTL
  of release 2.2 at 17 of 49 pulses (base periods) and 19 (fast) through
  its SHADOW check. Its check that APPLY never reads 1 after 0 fails there
  only at 4 and 2 pulses, in phase windows of `xclk` against the write of
  about 25 ps, which the case reaches by choosing the phase from today's
  periods.
- The bench's sweep of an APPLY write at the `xrst_n` release fails on the
  RTL of release 2.3 only at the steps whose write ends less than about
  four `xclk` periods after the release (3 of 10 steps at the base periods,
  2 at the fast ones); at an `xclk` period below about 0.68 ns it would
  catch nothing, and its check that APPLY reads 0 no earlier than the top
  can leave its reset never fired there. The power-up and held-reset cases
  catch that fault at both grades. The `reset_x` run starts from a
  power-up with core 3 disabled, so the standard power-up is covered by
  the other eleven runs only (run r27).
- The bench's check of the 127-rectangle limit in the `position` run
  expects exactly 127, stricter than the interface specification's 126 or
  127, which `FIFO_DEPTH` 12 always gives.
- The bench's fabric reset case reached an exchange edge 2 ps ahead of its
  data edge at the fast periods, inside its window, but its log line also
  says that no lag in the window is reached, which contradicts itself
  (review rows M3 and N2). The line was kept, as releases 2.2 to 2.4
  only add cases. Gate-level runs were made only at each grade's sign-off periods.
- Recovery from an exchange reset rests on the core and on software
  (`rd_restart`, MARKS_k through the fabric); see rows O1 to O4 of the
  review table for this and the models' open cases.
- The tops' DRC ran the kit's deck on 209 of the die's 1,045 windows, as
  the sign-off command samples them; the SRAMs are black boxes taken as
  their LEF pins. ASAP7 has no LVS deck, so LVS traces metal to the cells'
  pins only.
- The read round trip is measured on the RTL; the Gray-bus skew and the
  clock figures are the own scripts' flat timing, not the sign-off
  command's.
- The sign-off command takes one list of open items. The locked
  `tb/pending`, whose one row `*` lets any item be listed, is that list,
  and no item is listed in it, as nothing misses.

## Release notes

| release | tag | commit |
|---|---|---|
| 2.4 | `v2.4` | 2509ced (code of 24c507d, run r27) |
| 2.3 | `v2.3` | 62ef8b3 (code of 9d09260, run r26) |
| 2.2 | `v2.2` | c5fae1b (code of ed36157, run r25) |
| 2.1 | `v2.1` | 9e0dd2f (code of 764ae29, run r24) |
| 2.0 | `v2.0` | 842aea3 (code of a8ac815, run r21) |
| 1.3 | `v1.3` | 5a2c6e3 (code of 358721b, run r18) |
| 1.2 | `v1.2` | 5f0a7d3 |
| 1.1 | `v1.1` | 28eb973 |
| 1.0 | `v1.0` | 92ee44f |

The notes of each release, with what it changed against the one before,
are in [doc/releases.rst](doc/releases.rst).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests and the FIFO unit test; the sign-off
command on the top's testbench, its coverage and its mutants; the targeted
mutants of SNAP bit [2] with their bad inputs; the bench's clock period
check on its bad input; the partition's flow through placement with its
legality, supply and constraint checks; the equivalence of the placed
netlist with the RTL; the early sign-off of both levels; and the floorplan
check with its bad cases; and the equivalence proofs of the mutants that
survive by design, with their bad inputs. The fast grade adds its own lock, design and
bench checks, its partition's placement with the floorplan check at its own
bound, the equivalence of that placement, and the early sign-off of both its
levels; its RTL is the base grade's, so coverage and mutants run once.
These parts run side by side on about 15 cores, each with its own log in
`build/ci`, and the logs are printed once all have ended, followed by a line
for each part that passed or failed. A run on a clean clone of commit
3abe559 with an empty HOME took 204 s, bound by the top's mutants (run
r27). `make ci-function` and `make ci-flow`
run the function parts or the flow parts alone.

The bench takes each clock's period from a plusarg, with the periods of
the specification as defaults: `+period_ns` (`xclk`), `+cclk_period_ns`
(all four cores, each with its small offset kept as a factor),
`+cclk<k>_period_ns` (one core) and `+fclk_period_ns`. Every run checks
the clocks against these arguments at its start.

Every target takes `GRADE=fast` to work on the fast grade, whose
constraints are `constraints/<level>_fast.*.sdc`, whose flow settings are
`flow/<level>/fast.tcl` on top of the level's own, and whose build folder
is `build/fast`; the base grade is the default.

`make signoff` builds both levels of both grades to GDS (synthesis, floorplan, placement,
clock trees, global and detailed routing, the post-route ECO stage `6_eco`,
fill and checks), runs the whole sign-off of each level, runs the own
checks on both levels (`make own-checks`; `make own-checks-fails` shows
each check failing on a bad input), lists the spare cells of both levels
(`make spares`) and writes the hand-off views (`make handoff`: GDS, LEF,
Liberty at SS, TT and FF, netlists with and without fill, SPEF per corner
and SDC per mode in `build/handoff/<level>/` and `build/fast/handoff/<level>/`,
listed in the integration notes), and checks the base grade's final DEFs
against release 2.4's (`make base-digests`). It took 93 min on 8
threads (run r27, with other runs beside it for part of the time);
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv` after a change that
moves the figures. Other targets: `make synth`, `make place`,
`make check-floorplan`, `make model` (the protocol models, outside CI),
`make mutant-proof` and `make mutant-proof-fails` (the equivalence proofs of
the mutants that survive by design, and their bad inputs, which CI runs as
one part), `make spares-fails` (two
requests that no free spare meets, refused), `make doc-picture`,
`make doc-pictures`, `make doc-spare-pictures` and `make doc-picture-fast`.
The supply feed points in `signoff/rxb_top.toml` and
`signoff/rxb_top_fast.toml` are written by `scripts/bumps.py` from each
grade's routed top.

The build folder is `build/`; make rebuilds every result from the committed
files. The project needs the installed `signoff` command (the project's
sign-off), Verilator, Python 3 with pytest, OpenROAD, KLayout, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lib/` shared wrappers and FIFO, `port/` the partition, `top/` the top |
| `tb/`, `tests/` | the top-level testbench, the FIFO unit test, the model's tests, the floorplan check's cases |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for both levels of both grades in modes `func` and `shift` |
| `flow/` | the layout flow in OpenROAD Tcl, per stage and per level, with the fast grade's settings in `flow/<level>/fast.tcl` |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, review table, integration notes, release notes |
