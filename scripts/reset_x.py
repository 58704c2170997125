#!/usr/bin/env python3
# Four-state reset of the top

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_cells  # noqa: E402

CORES = 4

# control ports of each partition, in both directions
PARTITION_CONTROLS = [
    "wr_ready", "rq_ready", "rd_valid", "rd_last",
    "wb_wr_valid", "wb_wr_mark", "wb_wr_ready", "wb_rd_valid", "wb_done_valid",
    "eb_wr_valid", "eb_wr_mark", "eb_wr_ready", "eb_rd_valid", "eb_done_valid",
    "sb_pos_valid", "sb_lim_hold", "sb_lim_en", "sb_stall", "sb_crst", "sb_xreset",
    "sb_err_tag", "sb_err_rect", "sb_status",
]

TOP_CONTROLS = [f"{name}{k}_{kind}" for k in range(CORES)
                for name, kind in (("wr", "ready"), ("rq", "ready"), ("rd", "valid"), ("rd", "last"))]
TOP_CONTROLS += ["hreadyout", "hresp"]


def say(text):
    print(f"reset: {text}", flush=True)


def write_bench(path, hold_ns, watch_ns, step_ns, watch=()):
    signals = [(name, f"dut.{name}") for name in TOP_CONTROLS]
    signals += [(name, f"dut.{name}") for name in watch]
    signals += [(f"partition{k}.{name}", f"dut.partition{k}.{name}") for k in range(CORES) for name in PARTITION_CONTROLS]
    lines = ["`timescale 1ns/1ps", "module reset_x_bench;",
             "  reg xclk = 1'b0;", "  reg fclk = 1'b0;", "  reg [3:0] cclk = 4'b0;",
             "  reg xrst_n = 1'b0;", "  reg frst_n = 1'b0;", "  reg [3:0] crst_n = 4'b0;",
             "  wire [18:0] scan_out;", "  wire hreadyout;", "  wire hresp;", "  wire [31:0] hrdata;"]
    for k in range(CORES):
        lines += [f"  wire wr{k}_ready, rq{k}_ready, rd{k}_valid, rd{k}_last;", f"  wire [127:0] rd{k}_data;"]
    connections = [".xclk(xclk)", ".fclk(fclk)", ".xrst_n(xrst_n)", ".frst_n(frst_n)",
                   ".hsel(1'b0)", ".haddr(8'd0)", ".htrans(2'd0)", ".hwrite(1'b0)", ".hsize(3'd2)",
                   ".hwdata(32'd0)", ".hready(1'b1)", ".hrdata(hrdata)", ".hreadyout(hreadyout)", ".hresp(hresp)",
                   ".scan_en(1'b0)", ".scan_in(19'd0)", ".scan_out(scan_out)"]
    for k in range(CORES):
        connections += [f".cclk{k}(cclk[{k}])", f".crst{k}_n(crst_n[{k}])",
                        f".wr{k}_valid(1'b0)", f".wr{k}_ready(wr{k}_ready)", f".wr{k}_data(128'd0)", f".wr{k}_tag(16'd0)",
                        f".rq{k}_valid(1'b0)", f".rq{k}_ready(rq{k}_ready)", f".rq{k}_rect(26'd0)",
                        f".rd{k}_valid(rd{k}_valid)", f".rd{k}_ready(1'b1)", f".rd{k}_data(rd{k}_data)",
                        f".rd{k}_last(rd{k}_last)"]
    lines.append("  rxb_top dut (\n    " + ",\n    ".join(connections) + "\n  );")

    # clocks at their own periods, every one running from the start
    lines += ["  always #0.420875 xclk = ~xclk;", "  always #1.25 fclk = ~fclk;"]
    for k, period in enumerate((0.909, 0.9095, 0.9085, 0.9091)):
        lines.append(f"  initial begin #{0.11 * k:.2f}; forever #{period / 2:.5f} cclk[{k}] = ~cclk[{k}]; end")

    # sample every control signal at a fixed step once the resets are released
    lines += [f"  integer unknown [0:{len(signals) - 1}];", f"  integer unknown_valid [0:{len(signals) - 1}];", f"  real first [0:{len(signals) - 1}];",
              "  integer samples, index;", "  initial begin",
              f"    for (index = 0; index < {len(signals)}; index = index + 1) begin unknown[index] = 0; unknown_valid[index] = 0; first[index] = -1.0; end",
              "    samples = 0;",
              f"    #{hold_ns};",
              "    frst_n = 1'b1;", "    crst_n = 4'hf;", "    xrst_n = 1'b1;",
              f"    $display(\"reset bench: resets released at %0.3f ns after {hold_ns} ns held\", $realtime);",
              f"    repeat ({int(watch_ns / step_ns)}) begin"]
    for index, (name, reference) in enumerate(signals):
        lines.append(f"      if ($isunknown({reference})) begin if (unknown[{index}] == 0) first[{index}] = $realtime; "
                     f"unknown[{index}] = unknown[{index}] + 1; end")
        if name.endswith("_last"):
            valid = reference[: -len("_last")] + "_valid"
            lines.append(f"      if ($isunknown({reference}) && {valid} !== 1'b0) unknown_valid[{index}] = unknown_valid[{index}] + 1;")
    lines += ["      samples = samples + 1;", f"      #{step_ns};", "    end"]
    for index, (name, reference) in enumerate(signals):
        lines.append(f"    $display(\"SIGNAL {name} unknown %0d first %0.3f end %b valid %0d\", unknown[{index}], first[{index}], "
                     f"{reference}, unknown_valid[{index}]);")
    lines += ["    $display(\"reset bench: %0d samples\", samples);", "    $finish;", "  end", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")
    return [name for name, _ in signals]


def main():
    parser = argparse.ArgumentParser(description="Hold the top in reset from unknown state and look for unknown control outputs")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, packages first")
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros and cells")
    parser.add_argument("--partition-netlist", help="simulate this netlist in place of the partition's RTL")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--partition-rtl", default="rtl/port/", help="RTL files left out with a partition netlist")
    parser.add_argument("--hold-ns", type=float, default=200.0)
    parser.add_argument("--watch-ns", type=float, default=3000.0)
    parser.add_argument("--step-ns", type=float, default=0.1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--name", default="reset_x_rtl")
    parser.add_argument("--watch", action="append", default=[],
                        help="an inner signal of the top to watch as well, such as ahb_regs.snap_clear")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = args.name

    # collect the sources
    sources = [Path(path) for path in args.rtl]
    models = [Path(path) for path in args.model]
    if args.partition_netlist:
        netlist = Path(args.partition_netlist)
        if not netlist.is_file():
            say(f"missing netlist {netlist}")
            print(f"FAIL {name} missing-netlist")
            return 1
        sources = [path for path in sources if args.partition_rtl not in str(path) or path.name.endswith("_pkg.sv")]
        masters = liberty_cells.netlist_masters([netlist]) - {"module", "rxb_port"}
        cells = liberty_cells.read_cells(args.liberty, masters)
        if set(cells) != masters:
            say(f"no Liberty cell for {sorted(masters - set(cells))}")
            print(f"FAIL {name} no-model")
            return 1
        liberty_cells.write_models(cells, out / "cells.v", 20)
        models = [model for model in models if not any(cell in model.name for cell in cells)]
        models += [out / "cells.v", netlist]
    for path in sources + models:
        if not path.is_file():
            say(f"missing file {path}")
            print(f"FAIL {name} missing-file")
            return 1
    bench = out / "reset_x_bench.sv"
    signals = write_bench(bench, args.hold_ns, args.watch_ns, args.step_ns, args.watch)
    files = out / "files.f"
    files.write_text("\n".join(str(path.resolve()) for path in models + sources + [bench]) + "\n")
    say(f"{len(signals)} control signals, sampled every {args.step_ns} ns for {args.watch_ns} ns after release")

    # simulate in four states
    template = os.environ.get("RESET_SIM")
    if not template:
        say("RESET_SIM, the simulator's command line, is not set")
        print(f"FAIL {name} no-simulator")
        return 1
    command = template.format(files=files.resolve(), top="reset_x_bench", out=out.resolve(), args="")
    say(f"simulating {'with the partition netlist ' + str(args.partition_netlist) if args.partition_netlist else 'the RTL'}")
    log_path = out / "sim.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=out).returncode
        except subprocess.TimeoutExpired:
            say(f"the simulation ran past {args.timeout} s")
            print(f"FAIL {name} time-out")
            return 1
    text = log_path.read_text()
    if status != 0 or "samples" not in text:
        print("\n".join(text.splitlines()[-15:]))
        say(f"the simulation failed (exit {status}); see {log_path}")
        print(f"FAIL {name} simulation")
        return 1

    # judge every signal
    results = {}
    for match in re.finditer(r"^SIGNAL (\S+) unknown (\d+) first (\S+) end (\S+) valid (\d+)", text, re.M):
        results[match.group(1)] = (int(match.group(2)), float(match.group(3)), match.group(4), int(match.group(5)))
    missing = [signal for signal in signals if signal not in results]
    if missing:
        say(f"no result for {missing[:5]}")
        print(f"FAIL {name} unparsed")
        return 1
    bad = {signal: result for signal, result in results.items() if result[0] > 0}
    for signal, (count, first, end, with_valid) in sorted(bad.items()):
        qualifier = f", {with_valid} of them with its valid not low" if signal.endswith("_last") else ""
        say(f"unknown: {signal}, {count} samples from {first:.3f} ns, {end} at the end{qualifier}")
    closed = [f"wr{k}_ready" for k in range(CORES) if results[f"wr{k}_ready"][2] != "1"]
    if closed:
        say(f"ports still closed at the end: {' '.join(closed)}")
    say(f"{len(signals) - len(bad)} of {len(signals)} control signals known from the release on")
    if bad or closed:
        print(f"FAIL {name} unknown={len(bad)} closed={len(closed)}")
        return 1
    print(f"PASS {name} unknown=0 signals={len(signals)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {Path(__file__).stem} crash: {error!r}")
        sys.exit(1)
