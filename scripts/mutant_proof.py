#!/usr/bin/env python3
# Mutant equivalence proof
"""Prove that a mutant of the port partition changes no output after reset.

The script applies a patch to a copy of the RTL, builds a miter of the
original and the mutated partition with shared inputs, and runs an
unbounded proof (signal correspondence, then PDR) in yosys-abc. Where signal
correspondence alone reduces the miter's output to constant 0, PDR has no
state left and reports the property as undecided, so the reduced miter is
written out and its output read instead.

Clock model: each clock is an enable on one global clock. At every step
either clock, both or neither may tick, so the proof covers any ratio and
phase of xclk and cclk. The clock gates become enables of their flops, which
matches the latch model, since the latch passes the enable of the cycle
before the rising edge.

Initial state: the original loads a free power-up state at the first step.
Both resets are then held low and both clocks tick for a fixed number of
steps. Through this window every mutant flop bit loads the next state of the
original flop bit with the same name, so both copies leave the window in the
same state, one that the original's reset reaches from some power-up state.
A mutant bit with no matching original bit runs its own logic from a free
value. After the window every input, resets and clocks included, is free,
and the miter flags any step where an output port differs. The proof thus
covers every state that the reset leaves the original in, and any later
reset, but not a state that only the mutant's reset could reach.

With --module, the miter holds one module of the partition instead, whose
clock is xclk and whose synchronous reset is the input exchange_reset. An
output of that module that equals the original's for every input sequence
after its reset leaves the partition's outputs equal too, since the module
sees nothing but its inputs. The proof then covers every state that the
module's own reset leaves it in, whatever the partition's other state.

A module of the top has other clocks and resets, which --clock and --reset
name in place of the partition's. For the AHB register group, for example:
--design designs/rxb_top.json --module rxb_ahb_regs --clock fclk
--reset rst_n:low. Each clock named must be an input of the module, and so
must each reset.

Exit status: 0 equivalent, 1 not equivalent, 2 undecided or failed.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_L.v"
GATE_CELL = "ICGx1_ASAP7_75t_L"

# Partition's clock inputs and reset inputs with their asserted level
CLOCKS = ("xclk", "cclk")
RESETS = {"xrst_n": 0, "crst_n": 0, "exchange_reset": 1}


def tick_name(clock):
    # Name the enable of a clock (x_tick for xclk)
    return f"{clock.removesuffix('clk') or clock}_tick"


def say(text):
    print(f"mutant_proof: {text}", flush=True)


def run(command, log, timeout):
    # Run one tool with its log
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout, cwd=os.path.dirname(log))
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed, see {log}")


def copy_rtl(out, patch):
    # Copy the RTL and apply the patch
    tree = os.path.join(out, "gate_tree")
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-s", "-p1", "-d", tree], stdin=handle,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"patch {patch} does not apply: {result.stdout}{result.stderr}")
    return tree


def build_copy(out, tree, name, design, top, timeout):
    # Flatten one copy with its clock gates kept as cells
    files = [os.path.join(tree, f) for f in design["files"]]
    stub = os.path.join(out, "clock_gate_cell.v")
    with open(stub, "w") as handle:
        handle.write("// Clock-gate cell port list\n\n(* blackbox *)\n")
        handle.write(f"module {GATE_CELL} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);\n")
        handle.write("endmodule\n")
    script = os.path.join(out, f"{name}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -lib {stub}\n")
        handle.write(f"read_slang {' '.join(files)} --top {top}\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("proc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n")
        handle.write(f"rename {top} port_{name}\n")
        handle.write(f"select port_{name}\nwrite_rtlil -selected {name}.il\nselect -clear\n")
        handle.write(f"write_json -selected {name}.json\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, f"{name}.log"), timeout)
    with open(os.path.join(out, f"{name}.json")) as handle:
        module = json.load(handle)["modules"][f"port_{name}"]
    return module["ports"]


def write_wrapper(out, ports, reset_steps, clocks, known_resets):
    # Write the miter top around both copies
    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input"]
    outputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output"]
    resets = [n for n, _ in inputs if n in known_resets]
    if not resets:
        raise RuntimeError("the design has no known reset input")
    lines = ["// Mutant miter", "", "module mutant_miter ("]
    decl = ["  input wire clock"] + [f"  input wire {tick_name(clock)}_free" for clock in clocks]
    for n, w in inputs:
        suffix = "_free" if n in resets else ""
        decl.append(f"  input wire [{w - 1}:0] {n}{suffix}")
    decl.append("  output wire differ")
    lines.append(",\n".join(decl))
    lines.append(");")
    lines.append("")
    lines.append("  // Count the reset steps")
    lines.append("  reg [5:0] step = 6'd0;")
    lines.append(f"  wire in_reset = (step <= 6'd{reset_steps});")
    lines.append("  (* keep *) wire first = (step == 6'd0);")
    lines.append("  (* keep *) wire window = in_reset;")
    for clock in clocks:
        tick = tick_name(clock)
        lines.append(f"  (* keep *) wire {tick} = in_reset | {tick}_free;")
    for n in resets:
        if known_resets[n]:
            lines.append(f"  wire {n} = in_reset | {n}_free;")
        else:
            lines.append(f"  wire {n} = !in_reset & {n}_free;")
    lines.append("  always @(posedge clock) begin")
    lines.append("    if (in_reset) step <= step + 6'd1;")
    lines.append("  end")
    lines.append("")
    for side in ("gold", "gate"):
        for n, w in outputs:
            lines.append(f"  wire [{w - 1}:0] {side}_{n};")
    lines.append("")
    for side in ("gold", "gate"):
        lines.append(f"  // Instance the {'original' if side == 'gold' else 'mutant'}")
        conns = [f"    .{n} ({n})" for n, _ in inputs]
        conns += [f"    .{n} ({side}_{n})" for n, _ in outputs]
        lines.append(f"  port_{side} {side} (")
        lines.append(",\n".join(conns))
        lines.append("  );")
        lines.append("")
    gold = ", ".join(f"gold_{n}" for n, _ in outputs)
    gate = ", ".join(f"gate_{n}" for n, _ in outputs)
    lines.append("  // Flag any output difference after reset")
    lines.append(f"  assign differ = !in_reset & ({{{gold}}} != {{{gate}}});")
    lines.append("")
    lines.append("endmodule")
    path = os.path.join(out, "mutant_miter.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [n for n, _ in outputs]


def bin_param(value, width=32):
    return format(value, f"0{width}b")


def transform(raw_path, out_path, clocks):
    # Turn the clocks into enables and share the initial state
    with open(raw_path) as handle:
        data = json.load(handle)
    module = data["modules"]["mutant_miter"]
    cells = module["cells"]
    nets = module["netnames"]
    top_bit = {}
    ticks = tuple(tick_name(clock) for clock in clocks)
    for name in ("clock", "first", "window") + ticks + tuple(clocks):
        if name in nets:
            top_bit[name] = nets[name]["bits"][0]
        elif name not in clocks:
            raise RuntimeError(f"miter has no net {name}")
    if not any(clock in top_bit for clock in clocks):
        raise RuntimeError("miter has no clock input")
    next_bit = [max(b for n in nets.values() for b in n["bits"] if isinstance(b, int)) + 1]

    def fresh(count):
        bits = list(range(next_bit[0], next_bit[0] + count))
        next_bit[0] += count
        return bits

    counter = [0]

    def add_cell(kind, params, conns, dirs):
        counter[0] += 1
        cells[f"$mutant_proof${kind[1:]}${counter[0]}"] = {
            "hide_name": 1, "type": kind, "parameters": params, "attributes": {},
            "port_directions": dirs, "connections": conns}

    def gate_and(a, b):
        y = fresh(1)
        add_cell("$and", {"A_SIGNED": bin_param(0), "A_WIDTH": bin_param(1), "B_SIGNED": bin_param(0),
                          "B_WIDTH": bin_param(1), "Y_WIDTH": bin_param(1)},
                 {"A": [a], "B": [b], "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y[0]

    def gate_or(a, b):
        y = fresh(1)
        add_cell("$or", {"A_SIGNED": bin_param(0), "A_WIDTH": bin_param(1), "B_SIGNED": bin_param(0),
                         "B_WIDTH": bin_param(1), "Y_WIDTH": bin_param(1)},
                 {"A": [a], "B": [b], "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y[0]

    # Map each clock-gate output to its domain and enable
    tick_of = {top_bit[clock]: top_bit[tick_name(clock)] for clock in clocks if clock in top_bit}
    gated = {}
    for name in [n for n, c in cells.items() if c["type"] == GATE_CELL]:
        conns = cells.pop(name)["connections"]
        clock = conns["CLK"][0]
        if clock not in tick_of:
            raise RuntimeError(f"clock gate {name} runs on an unknown clock")
        enable = gate_or(conns["ENA"][0], conns["SE"][0])
        gated[conns["GCLK"][0]] = gate_and(tick_of[clock], enable)

    # Name every flop bit by its nets in either copy
    bit_names = {}
    for name, net in nets.items():
        match = re.match(r"^(gold|gate)\.(.*)$", name)
        if not match or "$" in name:
            continue
        for index, bit in enumerate(net["bits"]):
            bit_names.setdefault(bit, []).append((match.group(2), index))

    # Collect the flops of both copies with their enables
    flops = {"gold": [], "gate": []}
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind in ("$dlatch", "$adff", "$aldff", "$dffsr", "$sr", "$adlatch"):
            raise RuntimeError(f"unsupported state cell {name} ({kind})")
        if kind != "$dff":
            continue
        conns = cell["connections"]
        clock = conns["CLK"][0]
        if clock == top_bit["clock"]:
            continue
        if clock in tick_of:
            enable = tick_of[clock]
        elif clock in gated:
            enable = gated[clock]
        else:
            raise RuntimeError(f"flop {name} runs on an unknown clock")
        side = re.match(r"^(?:\$flatten\\)?(gold|gate)\.", name)
        if not side:
            raise RuntimeError(f"flop {name} belongs to neither copy")
        flops[side.group(1)].append((name, cell, enable))

    def mux(a, b, select):
        y = fresh(len(a))
        add_cell("$mux", {"WIDTH": bin_param(len(a))},
                 {"A": a, "B": b, "S": [select], "Y": y},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def replace(name, cell, next_state):
        conns = cell["connections"]
        cells[name] = {
            "hide_name": cell.get("hide_name", 1), "type": "$dff",
            "parameters": {"WIDTH": bin_param(len(next_state)), "CLK_POLARITY": bin_param(1, 1)},
            "attributes": cell.get("attributes", {}),
            "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [top_bit["clock"]], "D": next_state, "Q": conns["Q"]}}

    # Load a free power-up state into the original at the first step
    init_bits = []
    counts = {"flops": 0, "bits": 0, "matched": 0, "unmatched": 0}
    gold_next = {}
    for name, cell, enable in flops["gold"]:
        conns = cell["connections"]
        own = mux(conns["Q"], conns["D"], enable)
        init = fresh(len(own))
        init_bits += init
        next_state = mux(own, init, top_bit["first"])
        for bit, value in zip(conns["Q"], next_state):
            for key in bit_names.get(bit, []):
                gold_next.setdefault(key, value)
        replace(name, cell, next_state)
        counts["flops"] += 1
        counts["bits"] += len(own)

    # Make each mutant bit follow its original bit through the reset window
    for name, cell, enable in flops["gate"]:
        conns = cell["connections"]
        own = mux(conns["Q"], conns["D"], enable)
        init = fresh(len(own))
        init_bits += init
        started = mux(own, init, top_bit["first"])
        follow = []
        for bit, value in zip(conns["Q"], started):
            found = next((gold_next[key] for key in bit_names.get(bit, []) if key in gold_next), None)
            if found is None:
                counts["unmatched"] += 1
                follow.append(value)
            else:
                counts["matched"] += 1
                follow.append(found)
        replace(name, cell, mux(started, follow, top_bit["window"]))
        counts["flops"] += 1
        counts["bits"] += len(own)
    module["ports"]["init_state"] = {"direction": "input", "bits": init_bits}
    nets["init_state"] = {"hide_name": 0, "bits": init_bits, "attributes": {}}
    with open(out_path, "w") as handle:
        json.dump(data, handle)
    return counts


def write_aiger(out, timeout):
    # Lower the transformed miter to an AIGER file
    script = os.path.join(out, "aiger.ys")
    with open(script, "w") as handle:
        handle.write("read_json miter.json\nhierarchy -top mutant_miter\n")
        handle.write("opt_clean\nselect -assert-none t:$dff r:CLK_POLARITY=0 %i\n")
        handle.write("setundef -zero\nzinit -all\nopt -fast\ntechmap\nopt -fast\ndffunmap\naigmap\nopt_clean\nstat\n")
        handle.write("setundef -zero -init\nwrite_rtlil miter_aig.il\nwrite_aiger -zinit -map miter.aim miter.aig\n")
    run(["yosys", "-s", script], os.path.join(out, "aiger.log"), timeout)


def reduced_to_false(path):
    # Read whether the reduced miter's only output is constant 0
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] != b"aig" or header[4] != b"1":
            raise RuntimeError(f"{path} is not a miter with one output")
        for _ in range(int(header[3])):
            handle.readline()
        return handle.readline().strip() == b"0"


def prove(out, timeout):
    # Run PDR for a proof and BMC for a trace side by side
    base = "read_aiger miter.aig; strash"
    reduced = os.path.join(out, "miter_scorr.aig")
    if os.path.exists(reduced):
        os.remove(reduced)
    jobs = {"pdr": f"{base}; scorr -F 2; dc2; write_aiger miter_scorr.aig; pdr -T {timeout}; print_status",
            "bmc3": f"{base}; bmc3 -F 200 -T {timeout}; print_status; write_cex -a trace.aiw"}
    start = time.time()
    running = {}
    for engine, commands in jobs.items():
        log = open(os.path.join(out, f"abc_{engine}.log"), "w")
        running[engine] = subprocess.Popen(["yosys-abc", "-c", commands], stdout=log,
                                           stderr=subprocess.STDOUT, cwd=out)
    verdict, frame, engine_used = "undecided", None, None
    while running and verdict == "undecided" and time.time() - start < timeout + 60:
        time.sleep(1)
        for engine, process in list(running.items()):
            if process.poll() is None:
                continue
            del running[engine]
            text = open(os.path.join(out, f"abc_{engine}.log")).read()
            found = re.search(r"was asserted in frame (\d+)", text)
            if found:
                verdict, frame, engine_used = "not equivalent", int(found.group(1)), engine
            elif engine == "pdr" and re.search(r"Property proved", text):
                verdict, engine_used = "equivalent", engine
            elif engine == "pdr" and os.path.exists(reduced) and reduced_to_false(reduced):
                verdict, engine_used = "equivalent", None
    # Stop the engine that is still running
    for process in running.values():
        process.kill()
        process.wait()
    return verdict, time.time() - start, frame, engine_used


def read_vcd(path):
    # Read the top-level signals of a VCD file, one sample per time
    names, values, samples, depth, time_now = {}, {}, [], 0, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1:
                names.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                if time_now is not None:
                    samples.append((time_now, dict(values)))
                time_now = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in names.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                for name in names.get(words[1], []):
                    values[name] = words[0][1:]
    if time_now is not None:
        samples.append((time_now, dict(values)))
    return samples


def to_int(text):
    return int(text, 2) if text and set(text) <= {"0", "1"} else None


def replay(out, inputs, outputs, frame, timeout, clocks, resets):
    # Replay the trace on the miter and write it out step by step
    script = ("read_rtlil miter_aig.il; "
              "sim -clock clock -r trace.aiw -map miter.aim -scope mutant_miter -vcd trace.vcd")
    run(["yosys", "-q", "-p", script], os.path.join(out, "replay.log"), timeout)
    samples = read_vcd(os.path.join(out, "trace.vcd"))
    # Keep one sample per step, taken while the clock is low
    steps = [values for _, values in samples if values.get("clock") == "0"]
    differ_at = next((k for k, values in enumerate(steps) if values.get("differ") == "1"), None)
    lines = []
    for k, values in enumerate(steps):
        shown = [f"{tick_name(clock)}={values.get(tick_name(clock))}" for clock in clocks]
        shown += [f"{name}={values.get(name)}" for name in resets if name in inputs]
        for name in inputs:
            if name in clocks or name in resets:
                continue
            value = to_int(values.get(name))
            if value:
                shown.append(f"{name}=0x{value:x}")
        lines.append(f"step {k}: " + " ".join(shown))
        for name in outputs:
            gold, gate = values.get(f"gold_{name}"), values.get(f"gate_{name}")
            if gold != gate:
                lines.append(f"  differs {name}: original {gold} mutant {gate}")
    with open(os.path.join(out, "trace.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if differ_at is None:
        raise RuntimeError("trace replay shows no difference")
    return differ_at, [n for n in outputs
                       if steps[differ_at].get(f"gold_{n}") != steps[differ_at].get(f"gate_{n}")]


def reset_level(text):
    # Read a reset as NAME:low or NAME:high
    name, _, level = text.partition(":")
    if not name or level not in ("low", "high"):
        raise argparse.ArgumentTypeError(f"{text}: give a reset as NAME:low or NAME:high")
    return name, int(level == "high")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/rxb_port.json")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", help="prove this module of the design instead of its top")
    parser.add_argument("--clock", action="append", help="clock input, in place of xclk and cclk")
    parser.add_argument("--reset", action="append", type=reset_level,
                        help="synchronous reset input as NAME:low or NAME:high, in place of the partition's")
    parser.add_argument("--reset-steps", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    clocks = tuple(args.clock) if args.clock else CLOCKS
    resets = dict(args.reset) if args.reset else RESETS

    name = os.path.splitext(os.path.basename(args.patch))[0]
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    start = time.time()
    try:
        say(f"{name}: applying {args.patch}")
        tree = copy_rtl(out, os.path.join(ROOT, args.patch))
        say(f"{name}: building the original and the mutant")
        top = args.module or design["top"]
        ports = build_copy(out, ROOT, "gold", design, top, args.timeout)
        build_copy(out, tree, "gate", design, top, args.timeout)
        inputs = [n for n, p in ports.items() if p["direction"] == "input"]
        missing = [n for n in (args.clock or []) + list(dict(args.reset or [])) if n not in inputs]
        if missing:
            raise RuntimeError(f"{top} has no input {', '.join(missing)}")
        outputs = write_wrapper(out, ports, args.reset_steps, clocks, resets)
        say(f"{name}: building the miter over {len(outputs)} output ports")
        script = os.path.join(out, "miter.ys")
        with open(script, "w") as handle:
            handle.write("read_verilog -lib clock_gate_cell.v\n")
            handle.write("read_rtlil gold.il\nread_rtlil gate.il\n")
            handle.write("read_verilog -sv mutant_miter.v\nhierarchy -top mutant_miter\n")
            handle.write("proc\nflatten\ndffunmap\nopt_clean\nwrite_json miter_raw.json\n")
        run(["yosys", "-q", "-s", script], os.path.join(out, "miter.log"), args.timeout)
        counts = transform(os.path.join(out, "miter_raw.json"), os.path.join(out, "miter.json"), clocks)
        say(f"{name}: {counts['flops']} flops, {counts['bits']} bits, {counts['matched']} mutant bits follow the original "
            f"through reset, {counts['unmatched']} start free")
        write_aiger(out, args.timeout)
        say(f"{name}: proving (timeout {args.timeout} s)")
        verdict, elapsed, frame, engine = prove(out, args.timeout)
    except Exception as error:
        say(f"{name}: FAIL error: {error}")
        return 2
    total = time.time() - start
    if verdict == "equivalent":
        method = f"scorr + {engine}" if engine else "scorr alone"
        say(f"{name}: PASS equivalent after reset ({method}, {elapsed:.1f} s proof, {total:.1f} s total)")
        return 0
    if verdict == "not equivalent":
        # Name the outputs that differ in the trace
        try:
            step, differ = replay(out, inputs, outputs, frame, args.timeout, clocks, resets)
            where = f"{', '.join(differ)} differ at step {step}, trace in {os.path.join(out, 'trace.txt')}"
        except Exception as error:
            where = f"trace replay failed: {error}"
        say(f"{name}: FAIL not equivalent, {where}, {engine} frame {frame} ({elapsed:.1f} s)")
        return 1
    say(f"{name}: FAIL undecided after {elapsed:.1f} s")
    return 2


if __name__ == "__main__":
    sys.exit(main())
