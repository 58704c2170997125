#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_cells  # noqa: E402
import netlist  # noqa: E402


def say(text):
    print(f"scan: {text}", flush=True)


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}, {name: bool(value) for name, value in values.items()}))


class Kinds:
    """Classify the cells that a chain may pass through."""

    def __init__(self, cells):
        self.cells = cells

    def scan_flop(self, master):
        cell = self.cells.get(master)
        if not cell or len(cell.ff) != 1 or not {"SI", "SE"} <= set(cell.inputs()):
            return None
        ff = cell.ff[0]
        outputs = cell.outputs()
        if len(outputs) != 1:
            return None
        output = outputs[0]
        state, inverse = ff.args
        inversions = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                values = {pin: 0 for pin in cell.inputs()}
                values.update(SE=1, SI=scan_in, D=data)
                stored = evaluate(ff.attributes["next_state"], values)
                values.update({state: stored, inverse: not stored})
                inversions.add(evaluate(cell.pins[output]["function"], values) != bool(scan_in))
        if len(inversions) != 1:
            return None
        return output, inversions.pop()

    def pass_through(self, master):
        """Input pin and inversion of a buffer, inverter or latch."""
        cell = self.cells.get(master)
        if not cell or len(cell.outputs()) != 1:
            return None
        output = cell.outputs()[0]
        if cell.latch:
            latch = cell.latch[0]
            data = latch.attributes.get("data_in")
            state, inverse = latch.args
            function = cell.pins[output]["function"]
            if function in (state, f"({state})"):
                return data, False, "latch"
            if function in (inverse, f"({inverse})", f"!{state}", f"(!{state})"):
                return data, True, "latch"
            return None
        if cell.is_sequential() or len(cell.inputs()) != 1:
            return None
        pin = cell.inputs()[0]
        high = evaluate(cell.pins[output]["function"], {pin: 1})
        low = evaluate(cell.pins[output]["function"], {pin: 0})
        if high == low:
            return None
        return pin, not high, "buffer"


class Level:
    def __init__(self, module, modules, kinds, sub_chains):
        self.module = module
        self.modules = modules
        self.kinds = kinds
        self.sub_chains = sub_chains
        self.drivers = {}
        for master, name, pins in module.instances:
            if master in modules:
                outputs = [pin for pin, (direction, _, _) in modules[master].ports.items() if direction == "output"]
                for pin in outputs:
                    bits = modules[master].port_bits(pin)
                    for bit, net in zip(bits, pins.get(pin, [])):
                        self.drivers[net] = (master, name, bit, pins)
                continue
            cell = kinds.cells.get(master)
            if cell is None:
                continue
            for pin in cell.outputs():
                for net in pins.get(pin, []):
                    self.drivers[net] = (master, name, pin, pins)
        self.aliases = dict(module.assigns)

    def trace(self, index):
        """Walk chain index back from its scan_out bit to its scan_in bit."""
        net = f"scan_out[{index}]"
        flops, latches, inverted, seen = [], 0, False, set()
        while True:
            if net in seen:
                raise ValueError(f"chain {index} loops at net {net}")
            seen.add(net)
            if net.startswith("scan_in["):
                if net != f"scan_in[{index}]":
                    raise ValueError(f"chain {index} starts at {net}")
                return flops[::-1], latches, inverted
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net.startswith("1'b"):
                raise ValueError(f"chain {index} is cut: a constant {net} drives it after {len(flops)} flops from its end")
            if net not in self.drivers:
                raise ValueError(f"chain {index} is cut: nothing drives net {net} after {len(flops)} flops from its end")
            master, name, pin, pins = self.drivers[net]
            if master in self.sub_chains:
                match = re.match(r"scan_out\[(\d+)\]$", pin)
                if not match:
                    raise ValueError(f"chain {index} passes through {name}/{pin}, not a scan output")
                length, sub_latches, sub_inverted = self.sub_chains[master][int(match.group(1))]
                flops += [f"{name}/chain{match.group(1)}:{position}" for position in range(length)]
                latches += sub_latches
                inverted ^= sub_inverted
                net = self.sub_input(master, pins, match.group(1))
                continue
            flop = self.kinds.scan_flop(master)
            if flop and pin == flop[0]:
                flops.append(name)
                inverted ^= flop[1]
                net = pins["SI"][0]
                continue
            through = self.kinds.pass_through(master)
            if through:
                source, inverts, kind = through
                latches += kind == "latch"
                inverted ^= inverts
                net = pins[source][0]
                continue
            raise ValueError(f"chain {index} passes through {name} ({master}), which is no scan flop, latch, buffer or inverter")

    def sub_input(self, master, pins, bit):
        sub_module_bits = self.modules[master].port_bits("scan_in")
        return pins["scan_in"][sub_module_bits.index(f"scan_in[{bit}]")]

    def scan_flops(self):
        return [name for master, name, pins in self.module.instances if self.kinds.scan_flop(master)]


def chain_count(module):
    direction, msb, lsb = module.ports["scan_out"]
    return abs(msb - lsb) + 1 if msb is not None else 1


def trace_level(top, modules, kinds):
    """Trace every chain of each module, the partition before the top."""
    results, problems = {}, []
    order = [name for name in modules if name != top] + [top]
    for name in order:
        module = modules[name]
        if "scan_out" not in module.ports:
            continue
        level = Level(module, modules, kinds, {sub: [results[sub][0][i] for i in range(chain_count(modules[sub]))]
                                               for sub in results})
        chains, members = {}, []
        for index in range(chain_count(module)):
            try:
                flops, latches, inverted = level.trace(index)
            except ValueError as error:
                problems.append(f"{name}: {error}")
                chains[index] = (0, 0, False)
                continue
            chains[index] = (len(flops), latches, inverted)
            members += flops
            say(f"{name} chain {index}: {len(flops)} flops, {latches} lock-up latches, "
                f"{'inverting' if inverted else 'not inverting'}")
        own = [member for member in members if "/" not in member]
        flops = level.scan_flops()
        missing = sorted(set(flops) - set(own))
        twice = len(own) - len(set(own))
        if missing:
            problems.append(f"{name}: {len(missing)} of {len(flops)} scan flops are on no chain, such as {missing[:3]}")
        if twice:
            problems.append(f"{name}: {twice} scan flops stand twice on the chains")
        say(f"{name}: {len(set(own))} of {len(flops)} scan flops on its own chains")
        results[name] = (chains, len(flops))
    return results[top][0], problems


MARKER = [1, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1]


def pattern(index, length):
    """0011 repeated, with a marker whose place differs from chain to chain."""
    bits = [(position >> 1) & 1 for position in range(length)]
    start = 16 + 7 * index
    bits[start:start + len(MARKER)] = MARKER
    return bits[:length]


def write_bench(path, top, module, clocks, cycles, pattern_file, log_file, period_ps):
    chains = chain_count(module)
    lines = ["`timescale 1ps/1ps", "module scan_shift_bench;", "  reg tester_clock = 1'b0;",
             f"  reg [{chains - 1}:0] scan_in_bits = '0;", f"  wire [{chains - 1}:0] scan_out_bits;",
             f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle, log;"]
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        width = abs(msb - lsb) + 1 if msb is not None else 1
        if port in clocks:
            connections.append(f".{port}(tester_clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in_bits)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out_bits)")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    half = period_ps // 2
    lines += [
        f"  always #{half} tester_clock = ~tester_clock;",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", stimulus);",
        f"    log = $fopen(\"{log_file}\", \"w\");",
        "    scan_in_bits = stimulus[0];",
        f"    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge tester_clock);",
        "      $fdisplay(log, \"%b\", scan_out_bits);",
        "      scan_in_bits = stimulus[cycle];",
        "    end",
        "    @(negedge tester_clock);",
        "    $fdisplay(log, \"%b\", scan_out_bits);",
        "    $fclose(log);",
        "    $display(\"scan bench: %0d cycles shifted\", cycle);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros")
    parser.add_argument("--clocks", required=True, help="clock ports, all driven by the tester clock")
    parser.add_argument("--period-ps", type=int, default=10000)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--name", default=None)
    args = parser.parse_args()
    name = args.name or f"scan_shift_{args.top}"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # read the netlists
    for path in args.netlist:
        if not Path(path).is_file():
            say(f"missing netlist {path}")
            print(f"FAIL {name} missing-netlist")
            return 1
    say(f"reading {' '.join(args.netlist)}")
    modules = netlist.read_netlist(args.netlist)
    if args.top not in modules:
        say(f"no module {args.top} in the netlists")
        print(f"FAIL {name} no-top")
        return 1
    masters = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    cells = liberty_cells.read_cells(args.liberty, masters)
    kinds = Kinds(cells)

    # trace the chains
    chains, problems = trace_level(args.top, modules, kinds)
    for problem in problems:
        say(f"structure: {problem}")

    # write models, patterns and bench
    models = out / "cells.v"
    modelled = {found for model in args.model for found in re.findall(r"\bmodule\s+(\w+)", Path(model).read_text())}
    unmodelled = sorted(masters - set(cells) - modelled)
    if unmodelled:
        say(f"no model for {unmodelled}")
        print(f"FAIL {name} no-model")
        return 1
    liberty_cells.write_models(cells, models, 20)
    module = modules[args.top]
    count = chain_count(module)
    longest = max(length for length, _, _ in chains.values())
    cycles = longest + 16 + 7 * count + len(MARKER) + 64
    stimulus = [pattern(index, cycles) for index in range(count)]
    pattern_file = out / "pattern.txt"
    pattern_file.write_text("".join("".join(str(stimulus[index][cycle]) for index in reversed(range(count))) + "\n"
                                    for cycle in range(cycles)))
    log_file = out / "scan_out.txt"
    if log_file.exists():
        log_file.unlink()
    bench = out / "scan_shift_bench.sv"
    clocks = args.clocks.split()
    for clock in clocks:
        if clock not in module.ports:
            say(f"no clock port {clock} on {args.top}")
            print(f"FAIL {name} no-clock")
            return 1
    write_bench(bench, args.top, module, clocks, cycles, pattern_file.resolve(), log_file.resolve(), args.period_ps)
    files = out / "files.f"
    files.write_text("\n".join([str(models.resolve())] + [str(Path(m).resolve()) for m in args.model]
                               + [str(Path(n).resolve()) for n in args.netlist] + [str(bench.resolve())]) + "\n")

    # simulate
    template = os.environ.get("SCAN_SIM")
    if not template:
        say("SCAN_SIM, the simulator's command line, is not set")
        print(f"FAIL {name} no-simulator")
        return 1
    command = template.format(files=files.resolve(), top="scan_shift_bench", out=out.resolve(), args="")
    say(f"simulating {cycles} shift cycles of {count} chains at {1e6 / args.period_ps:.0f} MHz")
    with open(out / "sim.log", "w") as log:
        try:
            status = subprocess.run(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=out).returncode
        except subprocess.TimeoutExpired:
            say(f"the simulation ran past {args.timeout} s")
            print(f"FAIL {name} time-out")
            return 1
    text = (out / "sim.log").read_text()
    if status != 0 or "cycles shifted" not in text:
        say(f"the simulation failed (exit {status}); see {out / 'sim.log'}")
        print("\n".join(text.splitlines()[-15:]))
        print(f"FAIL {name} simulation")
        return 1

    # compare each chain's output with its input, delayed by its length
    rows = log_file.read_text().split()
    if len(rows) != cycles:
        say(f"{len(rows)} samples logged, {cycles} expected")
        print(f"FAIL {name} log")
        return 1
    failed = bool(problems)
    for index in range(count):
        length, latches, inverted = chains[index]
        seen = [row[count - 1 - index] for row in rows]
        expected = [str(bit ^ inverted) for bit in stimulus[index]]
        if length == 0:
            failed = True
            say(f"chain {index}: not traced, output {''.join(seen[:48])}...")
            continue
        # row r is logged after r + 1 rising edges
        early = [row for row in range(min(length - 1, cycles)) if seen[row] in "01"]
        wrong = [row for row in range(length - 1, cycles) if seen[row] != expected[row + 1 - length]]
        if wrong:
            failed = True
            first = wrong[0]
            say(f"chain {index}: {len(wrong)} of {cycles + 1 - length} shifted bits wrong, first after edge {first + 1} "
                f"(got {''.join(seen[first:first + 24])}, expected {''.join(expected[first + 1 - length:first + 25 - length])})")
        else:
            say(f"chain {index}: {cycles + 1 - length} bits out after {length} edges as shifted in"
                f"{', unknown before' if not early else ''}")
        if early:
            failed = True
            say(f"chain {index}: known values at scan_out before edge {length} (first after edge {early[0] + 1})")
    total = sum(length for length, _, _ in chains.values())
    if failed:
        print(f"FAIL {name} chains={count} flops={total}")
        return 1
    print(f"PASS {name} chains={count} flops={total} longest={longest}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {Path(__file__).stem} crash: {error!r}")
        sys.exit(1)
