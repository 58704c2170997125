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

Both levels are synthesized at full size and placed on the designed
floorplan. The testbench passes on the RTL. Clock trees, routing, GDS and
sign-off have not been run yet, so nothing is signed off: every target below
that needs a routed design is open.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| write throughput, lowest port | 1,000 words / 1,000 core cycles | 1,000 | bench `workload` | 53f6aa4 |
| read throughput, lowest port | 1,000 words / 1,000 core cycles | 1,000 | bench `workload` | 53f6aa4 |
| uncontended read latency | 22 core cycles | 12 | bench `latency` | 53f6aa4 |
| partition round trip | 7 exchange cycles | 2 by design (not yet measured) | open | |
| setup, partition, SS, placed (estimate) | 0 ps | +51.6 `xclk`, +28.1 `cclk` | r04 | 270f231 |
| setup, top, SS, placed (estimate) | 0 ps | +67.3 `xclk`, +73.1 `cclk*`, +339.6 `fclk` | r05 | 270f231 |
| setup and hold in both modes, routed | 0 ps | not run | open | |
| partition utilization at start | 58% | 57.9% at the floorplan, 62.4% placed | r04 | 270f231 |
| outline | 3:1 | 548.7 x 182.9 um (3.00:1) | r04 | 270f231 |
| SLVT share per level | 28% | 0% in synthesis | r04 | 270f231 |
| clock skew / insertion, `xclk` and `cclk` | 100 / 600 ps | not run | open | |
| clock skew / insertion, `fclk` | 80 / 350 ps | not run | open | |
| hold buffers, partition / top | 8% / 10% of cell area | not run | open | |
| Gray-bus bit-to-bit skew | 420 ps | not run | open | |
| static IR drop, partition / top | 0.5% / 2.5% | not run | open | |

Cell counts against the specification's estimates (synthesis, run r01):

| level | estimate | synthesized | difference |
|---|---|---|---|
| `rxb_port` (FIFO depth 12) | 24,000 | 9,290 | 61% below |
| `rxb_top` alone | 16,000 | 11,427 | 29% below |
| all levels (four partitions and the top) | 112,000 placed | 48,587 synthesized | 57% below |

`FIFO_DEPTH` is 12, the largest accepted value and the nearest to the
estimate; the design was neither padded nor cut to meet a count. The open
items that sign-off will list stand in [signoff/pending](signoff/pending).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests and the FIFO unit test; the sign-off
command on the testbench and its mutants; the partition's flow through
placement with its legality, supply and constraint checks; the equivalence of
the placed netlist with the RTL; the early sign-off of both levels; and the
floorplan check with its bad cases. Other targets: `make synth`,
`make place`, `make check-floorplan`, `make model` (the protocol models,
outside CI), `make doc-picture`.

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
