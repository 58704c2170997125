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

Release 2.1. Both grades are laid out from the same RTL, and the sign-off
command passes whole with SIGNOFF PASS at all four levels, in both modes at
SS and FF on the extracted parasitics: `rxb_port` (28 checks passed),
`rxb_top` (29), `rxb_port_fast` (28) and `rxb_top_fast`
(29). Every own check passes at both grades, and the hand-off views
of both are written. All figures below come from one `make signoff` run from
a clean clone of commit 764ae29 beside the working checkout, with an empty
build folder and 8 router threads, in which every step passed (run r24);
the commits after it change only documents, run records, pictures and
`runs/signoff.csv`. Release 2.1 widens the fast grade's thin margins of
release 2.0 with two fast-grade settings (run r24); the base grade's layout
and figures are those of releases 1.3 and 2.0, and its final DEFs are equal
to release 1.3's (`make base-digests`). Figures that rest on the kit's
typical-only SRAM views are estimates.

### Base grade: `rxb_port`, `rxb_top`

`xclk` 1,188 MHz, core clocks 1,100 MHz. The layout is release 1.3's, and
so are its figures.

| target (specification) | limit | measured (run r24) |
|---|---|---|
| write / read throughput, lowest port, reads of rectangles of two or more rows (or no bank taking more than half of a side's reads) | 1,000 words / 1,000 core cycles | 1,000 / 1,000 (bench `workload`) |
| uncontended read latency | 22 core cycles | 12 (bench `latency`) |
| read round trip, leaving the partition to returning | 7 exchange cycles | 2 (RTL, 145 reads; own check) |
| setup, partition / top, SS (top: estimate, SRAM views) | 0 ps | +15.5 / func +32.7, shift +6,228.2 |
| hold, partition / top, SS and FF | 0 ps | +4.6 / +7.2 |
| setup and hold, flat across both levels | 0 ps | func +5.8 / +4.7, shift +6,216.3 / +4.7 (own check) |
| outline, top / partition | 100,356 / 4,050 um2 | 548.694 x 182.898 um, 100,355 um2 / 22.896 x 176.85 um, 4,049.2 um2 |
| SLVT share per level | 28% | 0% at both levels (own check) |
| `xclk` skew / insertion, flat | 100 / 600 ps | 47.5 / 392.4 ps at SS, SRAMs 60.7 ps early (own check) |
| `cclk{k}` skew / insertion, flat | 100 / 600 ps | 14.2 / 241.7 ps at SS (own check) |
| `fclk` skew / insertion | 80 / 350 ps | 14.3 / 200.2 ps at SS (own check) |
| hold buffers, partition / top | 8% / 10% of cell area | 4.33% / 8.32% (own check) |
| Gray-bus bit-to-bit skew, partition / flat | 420 ps | 98.3 / 116.3 ps (own check) |
| static IR drop, partition / top (top: estimate, 2 mW per SRAM) | 0.5% / 2.5% | 0.20% / 0.92% VDD, 0.97% VSS |
| power on the workload, TT (estimate), leakage in brackets | none | partition 5.90 mW (0.017); top 129.4 mW (2.34), SRAMs included |
| scan shift through every chain | all chains | 4 chains of 4,757 flops; 19 chains of 22,671 flops flat (own check) |
| control outputs known after reset, four states | none unknown | 112 of 112, RTL and netlist (own check) |
| coverage of the top's RTL / the partition's | 90% | 100% lines, 100% branches at both |
| mutants caught, partition / top | 85% all, 70% control | 29 of 30 and 19 of 20 / 30 of 30 and 20 of 20 |

### Fast grade: `rxb_port_fast`, `rxb_top_fast`

`xclk` 1,306.8 MHz (0.765228 ns), core clocks 1,210 MHz (0.826446 ns),
`fclk` and scan shift as in the base grade. The port budgets are the
statement's in picoseconds, so the room inside the exchange is 82.6 ps
shorter than in the base grade; run r20 records how the port paths were
closed without an RTL change, and run r24 how their margins were widened.

| target (specification) | limit | measured (run r24) |
|---|---|---|
| write / read throughput, lowest port, reads of rectangles of two or more rows (or no bank taking more than half of a side's reads) | 1,000 words / 1,000 core cycles | 1,000 / 1,000 (bench `workload` at 0.765228 / 0.826446 ns) |
| uncontended read latency | 22 core cycles | 12 (bench `latency`) |
| read round trip, leaving the partition to returning | 7 exchange cycles | 2 (RTL at the fast periods, 152 reads; own check) |
| setup, partition / top, SS (top: estimate, SRAM views) | 0 ps | +22.3 / func +9.5, shift +6,274.8 |
| hold, partition / top, SS and FF | 0 ps | +6.1 / +7.2 |
| setup and hold, flat across both levels | 0 ps | func +9.1 / +6.2, shift +6,422.7 / +6.2 (own check) |
| outline, top / partition | 100,356 / 4,050 um2 | the base grade's: 100,355 / 4,049.2 um2; partition 63.0% filled after placement, against its own bound of 64% |
| SLVT share per level | 28% | 8.44% partition, 0% top (own check) |
| `xclk` skew / insertion, flat | 100 / 600 ps | 44.5 / 363.7 ps at SS, SRAMs 68.5 ps early (own check) |
| `cclk{k}` skew / insertion, flat | 100 / 600 ps | 47.4 / 221.8 ps at SS (own check) |
| `fclk` skew / insertion | 80 / 350 ps | 14.3 / 200.5 ps at SS (own check) |
| hold buffers, partition / top | 8% / 10% of cell area | 4.11% / 6.76% (own check) |
| Gray-bus bit-to-bit skew, partition / flat | 382 ps | 56.8 / 74.3 ps (own check) |
| static IR drop, partition / top (top: estimate, 2.2 mW per SRAM) | 0.5% / 2.5% | 0.26% / 0.94% VDD, 0.94% VSS |
| power on the workload, TT (estimate), leakage in brackets | none | partition 6.54 mW (0.029); top 142.0 mW (2.34), SRAMs included |
| scan shift through every chain | all chains | 4 chains of 4,757 flops; 19 chains of 22,671 flops flat (own check) |
| control outputs known after reset, four states | none unknown | 112 of 112, RTL and netlist (own check) |
| coverage of the top's RTL / the partition's | 90% | 100% lines (582), 100% branches (233) / 100% (341), 100% (138) |
| mutants caught, partition / top | 85% all, 70% control | 29 of 30 and 19 of 20 / 30 of 30 and 20 of 20 |

Cell counts against the statement of work's estimates (sign-off reports of
run r24; placed counts include clock trees, buffers and hold buffers, and
leave out fill and tap cells). The spare cells, 152 in each partition and
252 at each top, are counted apart and are not part of the figure compared
with the estimates:

| level | estimate | synthesized, base / fast | placed function cells, base / fast |
|---|---|---|---|
| `rxb_port` (FIFO depth 12) | 24,000 | 9,516 / 9,546 | 12,803 / 12,754 |
| `rxb_top` alone | 16,000 | 11,776 / 11,775 | 20,442 / 19,749 |
| all levels (four partitions and the top) | 112,000 placed | 49,840 / 49,959 | 71,654 / 70,765 |

`FIFO_DEPTH` is 12, the largest accepted value and the nearest to the
estimate; the design was neither padded nor cut to meet a count.

Power of each grade on the bench's workload at TT, from the sign-off
command's power check (estimates, as the SRAMs have a typical view only and
count 2 mW each at the base grade and 2.2 mW at the fast one):

| grade | partition (each of four) | top, SRAMs included | all levels | leakage, all levels |
|---|---|---|---|---|
| base | 5.90 mW | 129.4 mW | 153.0 mW | 2.40 mW |
| fast | 6.54 mW | 142.0 mW | 168.2 mW | 2.45 mW |

The fast grade draws 10% more on the same workload, as every clock but
`fclk` runs 10% faster; its leakage rises by the partitions' SLVT cells
(0.017 to 0.029 mW each).

What stays open or weak:

- The counts miss the estimates by the amounts above (all levels 36%
  and 37% below 112,000 placed).
- The fast grade's margins are still the narrowest where the statement's
  port budgets bind: flat setup is +9.1 ps on a write port input
  (`wr0_tag[6]` into partition 0's write FIFO) and +14.6 ps on the exchange
  reset's bound from `xrst_n` (+1.2 and +4.6 ps in release 2.0), and the
  fast partition's port registers stand 36.7 ps from the mean `cclk`
  arrival, against the 41.3 ps that sign-off allows (run r24).
- The fast top's reset bound follows the `xclk` register mean ps for ps,
  and the mean follows the tree builder's first level, which the tool
  chooses from the placement (runs r22 and r23, review row O5). Release 2.1
  keeps the fast top's clocks on M6 and M7, so the trunk to the partitions
  can no longer fall to M4, which in one rebuild of release 2.0's scripts
  had taken 20 ps from the bound. The one fast top built so on the
  changed partition kept its mean (run r24). A trunk placed by script
  would also fix the first level, and has not been tried.
- The fast top's hold buffers rose from 4.05% to 6.76% of its cell area,
  within the 10% budget: on M6 and M7 the partitions' `xclk` pins spread
  over 16 ps rather than 7 ps at SS, and the requests that the earliest
  partitions launch into the bank groups' registers of edges 0 and 2 need
  more hold delay (run r24).
- The fast top's `fclk` insertion of release 2.0 (235.0 ps) came from a
  root buffer that the tree builder put 27 µm from the pin, itself and
  before any legalization (runs r22 and r23); why was not found. On M6 and
  M7 the fast top's `fclk` insertion is 200.5 ps (run r24).
- Two partition mutants survive the mutation check at both grades (29 of
  30 and 19 of 20 caught, above the bars), and both are proved equivalent
  after reset by `make mutant-proof`, a CI part: the walker's lane-mask
  mutant in the partition, and the stamp-write mutant in the write
  controller.
- Two targeted mutants of SNAP bit [2] survive by design, listed as
  equivalent in `tests/cases/snap_errors_mutants.txt`. Byte lane 0 stuck
  at 1 in the register's load is proved equivalent by `make mutant-proof`
  (in CI). The lost fabric reset of the register stays argued: the
  proof ends with a counterexample that only a snapshot cut by `frst_n`
  can see, where the interface specification allows either outcome.
- The locked bench's fabric reset case reached an exchange edge 2 ps ahead
  of its data edge at the fast periods, inside its window, but its log line
  also says that no lag in the window is reached, which contradicts itself
  (review rows M3 and N2). The bench is locked, so the line stays.
  Gate-level runs were made only at each grade's sign-off periods.
- The base partition's function cells fill 62.96% of its frozen core after
  placement against the floorplan check's 63%, and the fast partition's
  63.0% against its own bound of 64%. A change that adds logic there must
  make room first.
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
9e0dd2f with an empty HOME took 443 s, bound by the top's mutants (run r24,
which lists each part's time). `make ci-function` and `make ci-flow`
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
against release 1.3's (`make base-digests`). It took 2 h 58 min on 8
threads (run r24);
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
