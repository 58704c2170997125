# Tile-column reference exchange

The reference exchange sits between the four decoder cores of an 8K AV1
decoder. Each core decodes one 1,920-sample tile column and writes the 12 luma
and 6+6 chroma columns beside each internal edge, reconstructed and
loop-filtered, into rings of SRAM; its neighbor reads them back as rectangles,
aligned to any sample offset, for cross-edge filtering and reference fetch. A
scoreboard of each core's superblock row lets a ring slot be reused only after
both neighbors have passed it. The block is built in ASAP7 at 1,188 MHz as two
levels: the port partition `rxb_port`, hardened four times, and the top
`rxb_top` with 18 SRAMs in three bank groups, the bank arbiters, the scoreboard
and the AHB-Lite registers.

![Routed top: four partitions as full-height columns, three bank groups of upright SRAM pairs](doc/img/rxb_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the chip team's notes,
with the hand-off views, are [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0. Both levels are routed to GDS and pass the sign-off command
whole with SIGNOFF PASS, the partition with 26 checks passed and the top
with 28, in both modes at SS and FF on the extracted parasitics. Every own
check passes on the routed views. All figures below come from one
`make signoff` run from a clean checkout of commit 9fd49e7 with an empty
build folder and 8 router threads (run r11); figures that rest on the kit's
typical-only SRAM views are estimates.

| target (specification) | limit | measured |
|---|---|---|
| write throughput, lowest port | 1,000 words / 1,000 core cycles | 1,000 (bench `workload`) |
| read throughput, lowest port | 1,000 words / 1,000 core cycles | 1,000 (bench `workload`) |
| uncontended read latency | 22 core cycles | 12 (bench `latency`) |
| read round trip, leaving the partition to returning | 7 exchange cycles | 2 (RTL, 147 reads; own check) |
| setup, partition, SS | 0 ps | +13.0 |
| hold, partition, SS and FF | 0 ps | +4.3 |
| setup, top, SS (estimate: SRAM views) | 0 ps | +33.2 |
| hold, top, SS and FF (estimate: SRAM views) | 0 ps | +7.5 |
| setup and hold, flat across both levels | 0 ps | func +4.1 / +4.3 (own check) |
| outline, top | 100,356 um2, 3:1 | 548.694 x 182.898 um, 100,355 um2 |
| outline, partition | 4,050 um2 | 22.896 x 176.85 um, 4,049.2 um2, 58.4% filled at the floorplan |
| SLVT share per level | 28% | 0% at both levels (own check) |
| `xclk` skew / insertion, flat | 100 / 600 ps | 61.5 / 410.5 ps at SS, SRAMs 66.5 ps early (own check) |
| `cclk{k}` skew / insertion, flat | 100 / 600 ps | 27.9 / 258.9 ps at SS (own check) |
| `fclk` skew / insertion | 80 / 350 ps | 8.5 / 213.4 ps at SS (own check) |
| hold buffers, partition / top | 8% / 10% of cell area | 4.36% / 6.24% (own check) |
| Gray-bus bit-to-bit skew, partition / flat | 420 ps | 118.2 / 121.2 ps (own check) |
| static IR drop, partition | 0.5% | 0.23% VDD, 0.18% VSS |
| static IR drop, top (estimate: 2 mW per SRAM) | 2.5% | 0.95% VDD, 0.87% VSS |
| power on the workload, TT (estimate) | none | 5.87 mW partition, 129.5 mW top |
| scan shift through every chain | all chains | 4 chains of 4,750 flops; 19 chains of 22,631 flops flat (own check) |
| control outputs known after reset, four states | none unknown | 110 of 110, RTL and netlist (own check) |
| coverage of the top's RTL / the partition's | 90% | 100% lines, 99.57% branches / 100%, 100% |
| mutants caught, partition / top | 85% all, 70% control | 29 of 30 and 19 of 20 / 100% and 100% |

Cell counts against the statement of work's estimates (sign-off report of
run r11; placed counts include clock trees, buffers and hold buffers, and
leave out fill and tap cells):

| level | estimate | synthesized | placed |
|---|---|---|---|
| `rxb_port` (FIFO depth 12) | 24,000 | 9,512 | 12,818 |
| `rxb_top` alone | 16,000 | 11,777 | 20,107 |
| all levels (four partitions and the top) | 112,000 placed | 49,825 | 71,379 |

`FIFO_DEPTH` is 12, the largest accepted value and the nearest to the
estimate; the design was neither padded nor cut to meet a count.

What stays open or weak:

- The counts miss the estimates by the amounts above (all levels 36% below
  112,000 placed).
- Two partition mutants survive the mutation check (29 of 30 and 19 of 20
  caught, above the bars). `make mutant-proof`, outside CI, proves the
  walker's lane-mask mutant equivalent after reset (PDR, 146 s). The
  stamp-write mutant of the pending position queue is not proved: the proof
  is undecided after 960 s, so the target fails, and reasoning says it is
  not equivalent (with two positions waiting, the first would be released
  only after the second one's rectangle). No bench check catches it yet.
- Recovery from an exchange reset rests on the core and on software
  (`rd_restart`, MARKS_k through the fabric); see rows O1 to O4 of the
  review table for this and the models' open cases.
- The top's DRC ran the kit's deck on 209 of the die's 1,045 windows, as the
  sign-off command samples them; the SRAMs are black boxes taken as their LEF
  pins. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins only.
- The read round trip is measured on the RTL; the Gray-bus skew and the
  clock figures are the own scripts' flat timing, not the sign-off command's.
- The release run's lock check had nothing to compare in a checkout outside
  the project's work area, so it reads N/A there; CI compares it.
- [signoff/pending](signoff/pending) is empty: no sign-off check and no own
  check misses. The failing `make mutant-proof` is outside the sign-off.

## Release 1.0

Release 1.0 is the tag `v1.0`. It contains the RTL of both levels, the
testbench and reference and protocol models, the constraints of both modes,
the layout flow with its ECO stage, the sign-off configurations, the
documents and the run records. `make signoff` rebuilds both levels from
these files and writes the hand-off views (GDS, LEF, Liberty at SS, TT and
FF, netlists with and without fill, SPEF, SDC of both modes) into
`build/handoff/`. Its figures are the table above, from run r11 on commit
9fd49e7; the release commit differs from it only in documents, run records,
the pictures and the mutant proof, none of which `make signoff` reads.
Against the sign-off of the previous layouts this release fixes the exchange
reset's recovery (review rows F1, F4, F10, F11), the position stamp's wrap
(F3) and the top's supply margin (F9), and adds the post-route ECO stage
(F8). Its open items are listed above.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests and the FIFO unit test; the sign-off
command on the testbench, its coverage and its mutants; the partition's flow
through placement with its legality, supply and constraint checks; the
equivalence of the placed netlist with the RTL; the early sign-off of both
levels; and the floorplan check with its bad cases.

`make signoff` builds both levels to GDS (synthesis, floorplan, placement,
clock trees, global and detailed routing, the post-route ECO stage `6_eco`,
fill and checks), runs the whole sign-off of the partition and then of the
top, runs the own checks (`make own-checks`; `make own-checks-fails` shows
each of them failing on a bad input) and writes the hand-off views
(`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists with and
without fill, SPEF per corner and SDC per mode in `build/handoff/<level>/`,
listed in the integration notes). It took 1 h 11 min on 8 threads (run
r11); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` after a change
that moves the figures. Other targets: `make synth`, `make place`,
`make check-floorplan`, `make model` (the protocol models, outside CI),
`make mutant-proof` and `make mutant-proof-fails` (the equivalence proof of
the surviving mutants, outside CI), `make doc-picture` and
`make doc-pictures`. The supply feed points in
`signoff/rxb_top.toml` are written by `scripts/bumps.py` from the routed
top.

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
| `constraints/` | SDC for both levels in modes `func` and `shift` |
| `flow/` | the layout flow in OpenROAD Tcl, per stage and per level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, review table, integration notes |
