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

Release 1.2. Both levels are routed to GDS, and the top of release 1.2 is
release 1.1's routed top with one change made in metal only: SNAP bit [2],
which clears the sticky errors and leaves the stall counters counting,
built from 7 spare cells and 23 rerouted nets. The sign-off command passes
whole with SIGNOFF PASS at three configurations: the partition (28 checks
passed), release 1.1's top, rebuilt as the change's start (29), and the
changed top `rxb_top_eco1` (30 checks passed, with its frozen base layers), in
both modes at SS and FF on the extracted parasitics. All figures below come
from one `make signoff` run from a clean clone of commit 8a5600b beside the
working checkout, with an empty build folder and 8 router threads (run r16);
figures that rest on the kit's typical-only SRAM views are estimates. The
partition and the start are release 1.1's, rebuilt equal to it by the
start's digest. Every step of that run passed but one: the round-trip own
check on the changed top ran past its 30-minute limit while the compiler
built the patched bench at -O1. With that build unoptimized (commit
912fca1), the own checks on the changed top were run again alone in the
same build folder, and every one passed; the round trip below comes from
that second call, not from the clean run.

| target (specification) | limit | measured |
|---|---|---|
| write throughput, lowest port | 1,000 words / 1,000 core cycles | 1,000 (bench `workload`) |
| read throughput, lowest port | 1,000 words / 1,000 core cycles | 1,000 (bench `workload`) |
| uncontended read latency | 22 core cycles | 12 (bench `latency`) |
| read round trip, leaving the partition to returning | 7 exchange cycles | 2 (RTL, 145 reads; own check, second call of run r16) |
| setup, partition, SS | 0 ps | +15.5 |
| hold, partition, SS and FF | 0 ps | +4.6 |
| setup, changed top, SS (estimate: SRAM views) | 0 ps | +27.5 |
| hold, changed top, SS and FF (estimate: SRAM views) | 0 ps | +7.2 |
| setup and hold, flat across both levels, changed top | 0 ps | func +5.5 / +4.7, shift +6,240.8 / +4.7 (own check) |
| base layers of the change: cells added, removed, moved, resized | 0 | 0, 0, 0, 0 (frozen check) |
| nets rerouted by the change | 23 (22 planned and one neighbour) | 23 (frozen check) |
| outline, top | 100,356 um2, 3:1 | 548.694 x 182.898 um, 100,355 um2 |
| outline, partition | 4,050 um2 | 22.896 x 176.85 um, 4,049.2 um2, 58.4% filled at the floorplan |
| SLVT share per level | 28% | 0% at both levels (own check) |
| `xclk` skew / insertion, flat | 100 / 600 ps | 41.9 / 414.4 ps at SS, SRAMs 54.1 ps early (own check) |
| `cclk{k}` skew / insertion, flat | 100 / 600 ps | 14.2 / 241.9 ps at SS (own check) |
| `fclk` skew / insertion | 80 / 350 ps | 10.3 / 189.5 ps at SS (own check) |
| hold buffers, partition / top | 8% / 10% of cell area | 4.33% / 7.91% (own check) |
| Gray-bus bit-to-bit skew, partition / flat | 420 ps | 98.3 / 117.8 ps (own check) |
| static IR drop, partition | 0.5% | 0.20% VDD, 0.20% VSS |
| static IR drop, changed top (estimate: 2 mW per SRAM) | 2.5% | 0.80% VDD, 0.88% VSS |
| power on the workload, TT (estimate) | none | 5.90 mW partition, 129.3 mW top |
| scan shift through every chain | all chains | 4 chains of 4,757 flops; 19 chains of 22,670 flops flat, spare flops included, the used one on its chain (own check) |
| control outputs known after reset, four states | none unknown | 112 of 112 with the new register and clear, RTL and netlist (own check) |
| coverage of the changed top's RTL / the partition's | 90% | 100% lines (582), 100% branches (233) / 100%, 100% |
| mutants caught, partition / changed top | 85% all, 70% control | 29 of 30 and 19 of 20 / 30 of 30 and 20 of 20 |
| mutants of the change's new logic (`make eco1-mutants`) | every one | 25 of 25 caught; 2 more listed as equivalent survive, as their reasons say |
| spare cells, partition / top | about 1% of placed cells | 152 (1.2%) in 6 groups / 252 (1.2%) in 10 groups, 7 used by the change (`make spares-eco1`) |
| CI (`make ci`) | about 20 minutes | 1,755 s, 29 min, beside the release run (open) |

Cell counts against the statement of work's estimates (sign-off reports of
runs r13 and r16, which agree; placed counts include clock trees, buffers and hold buffers, and
leave out fill and tap cells). The spare cells are counted apart and are not
part of the figure compared with the estimates:

| level | estimate | synthesized | placed, function | placed, spares |
|---|---|---|---|---|
| `rxb_port` (FIFO depth 12) | 24,000 | 9,516 | 12,803 | 152 |
| `rxb_top` alone | 16,000 | 11,774 | 20,603 | 252 |
| all levels (four partitions and the top) | 112,000 placed | 49,838 | 71,815 | 860 |

`FIFO_DEPTH` is 12, the largest accepted value and the nearest to the
estimate; the design was neither padded nor cut to meet a count.

![Spare groups of the top, each a dot beside its unit's registers](doc/img/rxb_top_spares.png)

What stays open or weak:

- The counts miss the estimates by the amounts above (all levels 36%
  below 112,000 placed).
- Two partition mutants survive the mutation check (29 of 30 and 19 of 20
  caught, above the bars), and both are proved equivalent after reset by
  `make mutant-proof`, outside CI: the walker's lane-mask mutant in the
  partition (114 s), and the stamp-write mutant, which writes slot 1's stamp
  of the pending position queue while slot 1 is empty, in the write
  controller (4 s). In release 1.0 the proof had been given a different
  mutant (every stamp into slot 0); the bench catches that one, and the
  partition's sign-off now plants it as a fault.
- The clean `make signoff` of run r16 ended with one failed step: the
  round-trip own check timed out compiling the patched bench. Its fix (an
  unoptimized build, commit 912fca1) was checked by running the own checks
  on the changed top again in that run's build folder, where all passed,
  not by a second whole run, which takes 3 h 37 min.
- CI takes 29 minutes (1,755 s, measured beside the release run on the
  same machine) against its aim of about 20. The release 1.1 parts end
  within 10 minutes side by side; the three sign-off calls on the changed
  top's patched bench take 26 to 29, since each compiles the bench, whose
  one large coroutine grows from 12.6 to 19.4 MB of C++ with the SNAP bit
  [2] cases and compiles about four times slower (run r16). Dropping no
  check, the cure is a bench whose new cases do not inline their helpers
  at every call; it is not made in this release, whose bench is signed off.
- Two mutants of the change's new logic survive by design and are listed
  as equivalent with their reasons in `tests/eco1_mutants.txt`, which the
  check holds to (it fails if either is caught); neither is proved by a
  tool. Byte lane 0 stuck at 1 in the new register's load cannot matter,
  since the register loads only on a write that selects lane 0. The lost
  fabric reset of the new register changes only which of the two outcomes
  that the interface specification allows a snapshot cut by `frst_n` has.
- The change's bound on rerouted nets is 23, not the 22 of the netlist
  analysis: in the release's rebuild the router moves one M4 jog of one
  untouched neighbour (`net11241`) to clear two violations of its first
  pass. Its cells and pins are unchanged (specification, Metal-only
  changes; run r16).
- The partition's function cells fill 62.96% of its frozen core after
  placement against the floorplan check's 63%, with the spares counted apart
  (0.4%). A change that adds logic there must make room first.
- The top's hold buffers rose from 6.24% to 7.91% of its cell area (budget
  10%), on the top's register data pins, as its trees came out differently
  (run r12).
- Recovery from an exchange reset rests on the core and on software
  (`rd_restart`, MARKS_k through the fabric); see rows O1 to O4 of the
  review table for this and the models' open cases.
- The top's DRC ran the kit's deck on 209 of the die's 1,045 windows, as the
  sign-off command samples them; the SRAMs are black boxes taken as their LEF
  pins. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins only.
- The read round trip is measured on the RTL; the Gray-bus skew and the
  clock figures are the own scripts' flat timing, not the sign-off command's.
- [signoff/pending](signoff/pending) is empty: no sign-off check and no own
  check misses.

## Release notes

### 1.2

Release 1.2 is the tag `v1.2`; releases 1.1 and 1.0 stay buildable from
`v1.1` and `v1.0` (the top of `v1.1` rebuilds to the start's digest, and
`v1.0` builds to GDS, both checked in run r16). Against 1.1:

- SNAP bit [2] (W) clears the sticky errors of every STATUS_k once they are
  captured and leaves the stall counters counting; [1] keeps its meaning
  and wins over [2], and [2] reads 0 (interface specification, register
  map). It is made in metal only on release 1.1's routed top: the fabric
  register group's spare flop, inverter, AOI22 and NOR2 hold the bit, and
  the scoreboard group's AOI22, inverter and NOR2 make the errors' clear.
  The partitions do not change. The cells, their places, the clock trees,
  the pins and the outline are release 1.1's (frozen check: 0 cells added,
  removed, moved or resized), and 23 nets are routed again.
- The RTL, bench, register model and constraint changes are a patch,
  `eco/snap_errors.patch`, applied to a copy of the sources (`make
  eco1-src`); `rtl/` keeps release 1.1, whose rebuild is the change's start,
  refused unless its final DEF matches `eco/rxb_top_1.1.sha256`. The change
  is `flow/eco/snap_errors.tcl`, its sign-off `signoff/rxb_top_eco1.toml`,
  and its build folder `build/eco1/`.
- The hand-off views of the top (`make handoff`) now come from the changed
  top; the partition's are unchanged.
- New checks: the own checks on the changed top with the patched sources
  (`make own-checks-eco1`), the targeted mutants of the new logic
  (`make eco1-mutants`, with its bad inputs in `make eco1-mutants-fails`),
  and the spare listing of the changed top (`make spares-eco1`).
- CI runs its parts side by side and judges the patched copy as well.
- Run r14 names the endpoints that took the top's new hold buffers between
  releases 1.0 and 1.1, and each spare group of the top's picture is
  labelled at its cells.

Its figures are the table above, from run r16 on commit 8a5600b. The
release commit differs from it in documents, run records, the help text of
`make help`, and the round-trip check's compiler option (commit 912fca1),
after which the own checks on the changed top were run again; its open
items are listed above.

### 1.1

Release 1.1 is the tag `v1.1`; release 1.0 stays buildable from `v1.0`.
Against 1.0 it adds spare cells and spare ports for metal-only changes and
closes two gaps of the testbench:

- Spare-cell groups in both levels' base layers, 6 in the partition and 10
  at the top, each in the region of the unit it serves, made by
  `flow/lib/spares.tcl` after the first global placement and stitched into
  the scan chains (review rows G3, H1, H5). `make spares` lists them and
  `scripts/spares.py pick` finds the nearest free one of a type.
- Spare ports `sb_spare_in[3:0]` and `sb_spare_out[1:0]` on each partition,
  tied per instance at the top (H4), listed in the partition's sign-off as
  an unread input and a constant output.
- The bench checks two waiting positions against the stamp rule (G1) and
  runs every AHB-Lite access under another subordinate's wait states, with
  a register model (G2). The top's branch coverage is now 233 of 233.
  `make mutant-proof` proves the real stamp-write survivor equivalent in
  the write controller, so both partition survivors are proved.
- The specification's Spare cells section says where the groups and spare
  ports are and how a metal-only change is made and signed off.

Its figures are the table above, from run r13 on commit 7e51390; the
release commit differs from it only in documents, run records, pictures,
the mutant proof targets and the help text of `make help`, none of which
`make signoff` runs. Its open items are listed above.

### 1.0

Release 1.0 is the tag `v1.0`. It holds the RTL of both levels, the
testbench and reference and protocol models, the constraints of both modes,
the layout flow with its ECO stage, the sign-off configurations, the
documents and the run records, and its figures came from run r11 on commit
9fd49e7. Against the layouts before it, it fixed the exchange reset's
recovery (review rows F1, F4, F10, F11), the position stamp's wrap (F3) and
the top's supply margin (F9), and added the post-route ECO stage (F8).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests and the FIFO unit test; the sign-off
command on the testbench, its coverage and its mutants, for the top of
release 1.1 and for the patched copy of the metal-only change
(`signoff/rxb_top_eco1.toml`); the targeted mutants of the change's new
logic with their bad inputs; the partition's flow through placement with
its legality, supply and constraint checks; the equivalence of the placed
netlist with the RTL; the early sign-off of both levels; and the floorplan
check with its bad cases. These parts run side by side on about 15 cores,
each with its own log in `build/ci`, and the logs are printed once all have
ended, followed by a line for each part that passed or failed. A clean run
took 29 minutes beside the release run (run r16), bound by the three
sign-off calls on the patched bench. `make ci-function` and `make ci-flow`
run the function parts or the flow parts alone.

`make signoff` builds both levels to GDS (synthesis, floorplan, placement,
clock trees, global and detailed routing, the post-route ECO stage `6_eco`,
fill and checks), runs the whole sign-off of the partition and of release
1.1's top, then makes the metal-only change of release 1.2 on that top
(`make eco1-all`: the patched copy, its synthesis, the start's digest check,
the change, its GDS and views) and runs its whole sign-off, runs the own
checks on the partition and the changed top (`make own-checks-eco1`;
`make own-checks-fails` shows each check failing on a bad input), lists the
spare cells of both levels and of the changed top (`make spares`,
`make spares-eco1`) and writes the hand-off views (`make handoff`: GDS, LEF,
Liberty at SS, TT and FF, netlists with and without fill, SPEF per corner
and SDC per mode in `build/handoff/<level>/`, the top's from the changed
top, listed in the integration notes). It took 3 h 37 min on 8 threads (run
r16); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` after a change
that moves the figures. Other targets: `make synth`, `make place`,
`make check-floorplan`, `make model` (the protocol models, outside CI),
`make mutant-proof` and `make mutant-proof-fails` (the equivalence proof of
the surviving mutants, outside CI), `make spares-fails` (two requests that no
free spare meets, refused), `make doc-picture`, `make doc-pictures` and
`make doc-spare-pictures`. The supply feed points in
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
| `eco/` | the patch of the metal-only change of release 1.2 and the digest of its start |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, review table, integration notes |
