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

![Placed top: four partitions as full-height columns, three bank groups of upright SRAM pairs](doc/img/rxb_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review table of the
plan is [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are routed to GDS and pass the sign-off command whole: the
partition with SIGNOFF PASS (run r08) and the top with SIGNOFF PASS (run
r09), in both modes at SS and FF with the extracted parasitics. The
project's own checks pass on the routed views of both levels. The RTL is
frozen at commit a81fa0b (see RTL freeze in the specification). Figures
below come from commit 883f881 unless a row names another; those that rest
on the kit's typical-only SRAM views are estimates.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| write throughput, lowest port | 1,000 words / 1,000 core cycles | 1,000 | bench `workload`, r09 | 883f881 |
| read throughput, lowest port | 1,000 words / 1,000 core cycles | 1,000 | bench `workload`, r09 | 883f881 |
| uncontended read latency | 22 core cycles | 12 | bench `latency`, r09 | 883f881 |
| read round trip, leaving the partition to returning | 7 exchange cycles | 2 (RTL, 155 reads) | own check, r09 | 883f881 |
| setup, partition, SS | 0 ps | +11.1 (`wr_data[3]` to a position register) | sign-off r08 | d01bbfd |
| hold, partition, SS and FF | 0 ps | +2.4 | sign-off r08 | d01bbfd |
| setup, top, SS (estimate: SRAM views) | 0 ps | +25.7 (a scoreboard stall counter) | sign-off r09 | 883f881 |
| hold, top, SS and FF (estimate: SRAM views) | 0 ps | +6.9 | sign-off r09 | 883f881 |
| setup and hold, flat across both levels | 0 ps | func +4.8 / +2.3, shift +6,540 / +6.0 | own check, r09 | 883f881 |
| partition utilization at start | 58% | 58.0% at the floorplan (2,223.9 um2 of cells with scan flops) | r08 | d01bbfd |
| outline | 3:1 | 548.694 x 182.898 um, 100,356 um2 | r04 | 270f231 |
| SLVT share per level | 28% | 0% at both levels | own check, r09 | 883f881 |
| `xclk` skew / insertion, flat | 100 / 600 ps | 49.7 / 410.8 ps at SS, SRAMs 40.5 ps early | own check, r09 | 883f881 |
| `cclk{k}` skew / insertion, flat | 100 / 600 ps | 31.7 / 244.1 ps at SS | own check, r09 | 883f881 |
| partition `cclk` tree insertion | 250 ps | 176 to 205 ps at SS | r08 | d01bbfd |
| `fclk` skew / insertion | 80 / 350 ps | 12.8 / 187.2 ps at SS | own check, r09 | 883f881 |
| hold buffers, partition / top | 8% / 10% of cell area | 6.88% / 8.41% | own check, r09 | 883f881 |
| Gray-bus bit-to-bit skew, partition / flat | 420 ps | 55.3 / 76.1 ps | own check, r09 | 883f881 |
| static IR drop, partition | 0.5% | 0.23% VDD, 0.25% VSS | sign-off r08 | d01bbfd |
| static IR drop, top (estimate: 2 mW per SRAM) | 2.5% | 1.89% VDD, 2.48% VSS | sign-off r09 | 883f881 |
| power on the workload, TT (estimate) | none | 5.81 mW partition, 129.4 mW top | sign-off r08, r09 | 883f881 |
| scan shift through every chain | all chains | 4 chains of 4,783 flops; 19 chains of 22,507 flops flat | own check, r09 | 883f881 |
| control outputs known after reset, four states | none unknown | 110 of 110, RTL and netlist | own check, r09 | 883f881 |

Cell counts against the specification's estimates (synthesis):

| level | estimate | synthesized | difference |
|---|---|---|---|
| `rxb_port` (FIFO depth 12) | 24,000 | 9,339 | 61% below |
| `rxb_top` alone | 16,000 | 11,427 | 29% below |
| all levels (four partitions and the top) | 112,000 placed | 48,783 synthesized | 56% below |

`FIFO_DEPTH` is 12, the largest accepted value and the nearest to the
estimate; the design was neither padded nor cut to meet a count.

What stays open or weak:

- The counts miss the estimates by the amounts above.
- The partition's mutation check leaves two mutants alive (29 of 30 and 19
  of 20 caught, above its bars). Both were shown to change no port once a
  reset has run: the lane-mask mutant of the walker only alters a mask that
  an offset error already forces to zero, and the stamp-write mutant of the
  write controller only writes a queue entry that is not valid. The reasoning
  was checked by a sequential equivalence proof and a k-induction proof run
  outside the repository; no committed check repeats them.
- The top's static drop on VSS, 2.48%, lies 0.02 points under its 2.5%
  share. The partitions' current reaches the top's grid at one node on each
  of their M5 supply pins, which makes the partition centres the worst points.
- The top's DRC ran the kit's deck on 209 of the die's 1,045 windows, as the
  sign-off command samples them; the SRAMs are black boxes taken as their LEF
  pins. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins only.
- The read round trip is measured on the RTL; the Gray-bus skew and the
  clock figures are the own scripts' flat timing, not the sign-off command's.
- The Murphi position model fails on purpose on an exchange reset that drops
  accepted rectangles (see Model-checking results in the specification).
- [signoff/pending](signoff/pending) is empty: no sign-off check and no own
  check misses.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests and the FIFO unit test; the sign-off
command on the testbench, its coverage and its mutants; the partition's flow
through placement with its legality, supply and constraint checks; the
equivalence of the placed netlist with the RTL; the early sign-off of both
levels; and the floorplan check with its bad cases.

`make signoff` builds both levels to GDS with the hand-off views (LEF,
Liberty per corner, netlist, SPEF, SDC), runs the whole sign-off of the
partition and then of the top, and runs the own checks (`make own-checks`;
`make own-checks-fails` shows each of them failing on a bad input). It takes
about 90 minutes on 8 threads. Other targets: `make synth`, `make place`,
`make check-floorplan`, `make model` (the protocol models, outside CI),
`make doc-picture` and `make doc-pictures`. The supply feed points in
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
