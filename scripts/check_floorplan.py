#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

ORIENT_ROTATION = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                   "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    """Source the level's settings in plain Tcl and return what they set."""
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", os.path.join(
        env.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    script = (
        "set before [array names env]\n"
        f"source {{{path}}}\n"
        "foreach key [lsort [array names env]] {\n"
        "  if {$key ni $before || [string match PLATFORM_DIR $key]} {\n"
        "    puts \"$key\\t[string map {\\n { }} $env($key)]\"\n"
        "  }\n"
        "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True,
                            text=True, env=env, check=False)
    if result.returncode != 0:
        raise SystemExit(f"cannot read settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value
    return settings


def tcl_list(text):
    """Split a Tcl list of words and braced groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lefs(paths):
    """Layers in order, and each macro's size, class and pin directions."""
    layers, macros, sites = [], {}, {}
    for path in paths:
        site = None
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2 \
                        and re.fullmatch(r"M\d+", words[1]) and words[1] not in layers:
                    layers.append(words[1])
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    macro = {"class": "", "pins": {}, "size": (0.0, 0.0)}
                    macros[words[1]] = macro
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[:2] == ["END", pin]:
                    pin = None
    return layers, macros, sites


def read_def(path, sites):
    """Die, rows, components, pins, nets and blockages of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [],
              "blockages": [], "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        width, height = (round(size * design["dbu"]) for size in sites[row.group(1)])
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append((x, y, x + count_x * (step_x or width), y + count_y * (step_y or height)))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";")
                if statement.strip().startswith("-")]

    for statement in section("COMPONENTS"):
        words = statement.split()
        component = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"], component["y"] = int(words[index + 2]), int(words[index + 3])
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component
    for statement in section("PINS"):
        words = statement.split()
        pin = {"net": None, "direction": None, "layer": None, "location": None, "rect": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                pin["rect"] = tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED") and pin["location"] is None:
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        if "SPECIAL" in words:
            continue
        design["pins"][words[1]] = pin
    for statement in section("NETS"):
        words = statement.split()
        connections = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][words[1]] = connections
    for statement in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"\+ (?:ROUTED|NEW|SHAPE \S+)?\s*(M\d+)", statement))
        design["special_layers"].update(re.findall(r"NEW (M\d+)", statement))
        design["special_layers"].update(re.findall(r"ROUTED (M\d+)", statement))
    # a soft blockage steers global placement only, so it is no keep-out
    for statement in section("BLOCKAGES"):
        if "PLACEMENT" in statement and "SOFT" not in statement:
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append(tuple(int(value) for value in rect))
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def footprint(component, macro, dbu):
    width, height = macro["size"]
    if ORIENT_ROTATION[component["orient"]] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(check, design, macros, settings):
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    block_area = cell_area = tap_area = spare_area = 0.0
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            block_area += area
        elif "WELLTAP" in macro["class"] or macro["class"].startswith("CORE SPACER"):
            tap_area += area
        elif name.startswith("spare_"):
            spare_area += area
        else:
            cell_area += area
    free_area = core_area - block_area
    utilization = 100 * (cell_area + tap_area) / free_area
    limit = float(settings["CORE_UTILIZATION"]) + float(settings["UTILIZATION_ALLOWANCE"])
    check.result("utilization", utilization <= limit,
                 f"{utilization:.1f}% of {free_area:.1f} um2 free core ({cell_area:.1f} um2 cells, "
                 f"{tap_area:.1f} um2 taps), limit {limit:.1f}%; spare cells counted apart, "
                 f"{spare_area:.1f} um2 ({100 * spare_area / free_area:.1f}%)")
    return core


def check_spares(check, design, macros, settings):
    # every configured group holds a tie cell and logic, and nothing else
    # carries the spare prefix
    groups = [tcl_list(entry)[0] for entry in tcl_list(settings.get("SPARE_GROUPS", ""))]
    if not groups:
        check.result("spares", True, "no spare groups set for this level")
        return
    counts = {group: {"tie": 0, "logic": 0, "flop": 0} for group in groups}
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        group = next((g for g in groups if name.startswith(f"spare_{g}_")), None)
        if group is None:
            strays.append(name)
            continue
        master = component["master"]
        if master.startswith("TIE"):
            counts[group]["tie"] += 1
        elif re.match(settings["SCAN_FLOP_PATTERN"], master):
            counts[group]["flop"] += 1
        else:
            counts[group]["logic"] += 1
    problems = [f"group {g} has no {kind}" for g in groups for kind in ("tie", "logic")
                if counts[g][kind] == 0]
    problems += [f"{name} belongs to no group" for name in strays[:3]]
    total = sum(sum(c.values()) for c in counts.values())
    flops = sum(c["flop"] for c in counts.values())
    check.result("spares", not problems,
                 "; ".join(problems) if problems else
                 f"{len(groups)} groups, {total} cells of which {flops} scan flops")


def check_macros(check, design, macros, settings):
    dbu = design["dbu"]
    rams = {name: component for name, component in design["components"].items()
            if fnmatch.fnmatch(component["master"], settings.get("SRAM_MASTER", "fakeram*"))}
    if not rams:
        check.result("macro_orientation", True, "no SRAM in this level")
        return
    wrong = [f"{name} {ORIENT_ROTATION[c['orient']]}" for name, c in rams.items()
             if ORIENT_ROTATION[c["orient"]] not in ("R0", "MY")]
    check.result("macro_orientation", not wrong,
                 f"{len(rams)} SRAMs upright, R0 or MY" if not wrong else "; ".join(wrong[:5]))

    # each mirrored bank faces an upright one across a pin channel of at
    # most the planned width, less the snap of both banks onto the tracks
    channel = round(float(settings["SRAM_PIN_CHANNEL"]) * dbu)
    snap = round(2 * 0.048 * dbu)
    boxes = {name: footprint(c, macros[c["master"]], dbu) for name, c in rams.items()}
    partner = {}
    for name, component in rams.items():
        if ORIENT_ROTATION[component["orient"]] != "MY":
            continue
        box = boxes[name]
        facing = [other for other, c in rams.items() if ORIENT_ROTATION[c["orient"]] == "R0"
                  and boxes[other][1] == box[1]
                  and channel - snap <= boxes[other][0] - box[2] <= channel]
        if len(facing) == 1:
            partner[name] = facing[0]
    unpaired = sorted(set(rams) - set(partner) - set(partner.values()))
    paired = not unpaired and len(set(partner.values())) == len(partner)
    check.result("macro_pairs", paired,
                 f"{len(partner)} facing pairs across pin channels of at most {channel / dbu:.3f} um"
                 if paired else f"not in a facing MY and R0 pair: {' '.join(unpaired[:5])}")


def check_outline(check, design, macros, settings):
    """A 3:1 outline with partitions as full-height columns in core order."""
    if "PARTITION_MASTER" not in settings:
        print("skip outline: this level holds no partitions, and the outline rule binds the level that does")
        return
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = float(settings["OUTLINE_ASPECT"])
    problems = []
    if abs(width - aspect * height) > aspect:
        problems.append(f"outline {width / dbu:.3f} x {height / dbu:.3f} um is {width / height:.4f}:1, "
                        f"not {aspect:g}:1")
    strip = round(float(settings["EDGE_STRIP"]) * dbu)
    columns = [(c["x"], name, c) for name, c in design["components"].items()
               if c["master"] == settings["PARTITION_MASTER"]]
    if len(columns) != int(settings["PARTITION_COUNT"]):
        problems.append(f"{len(columns)} partitions, {settings['PARTITION_COUNT']} planned")
    clock_pin = settings.get("PARTITION_CLOCK", "cclk")
    order = []
    for _, name, component in sorted(columns):
        box = footprint(component, macros[component["master"]], dbu)
        if box[1] != y0 + strip or box[3] != y1 - strip:
            problems.append(f"{name} spans {box[1] / dbu:.3f} to {box[3] / dbu:.3f} um, "
                            f"not the full height between the strips")
        clock = next((net for net, connections in design["nets"].items()
                      if (name, clock_pin) in connections), "")
        order.append(int(re.sub(r"\D", "", clock) or -1))
    if order != sorted(order) or len(set(order)) != len(order):
        problems.append(f"partitions west to east are clocked by cores {order}, not in core order")
    check.result("outline", not problems,
                 f"{width / dbu:.3f} x {height / dbu:.3f} um ({aspect:g}:1), {len(columns)} full-height "
                 f"columns in core order" if not problems else "; ".join(problems[:5]))


def check_keepouts(check, design, macros, settings, core):
    dbu = design["dbu"]
    halo = round(float(settings.get("MACRO_HALO", "0")) * dbu)
    keepouts = list(design["blockages"])
    for component in design["components"].values():
        macro = macros[component["master"]]
        if macro["class"].startswith("BLOCK"):
            box = footprint(component, macro, dbu)
            keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    intruders, outside = [], []
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"].startswith("BLOCK"):
            continue
        box = footprint(component, macro, dbu)
        if not (core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]):
            outside.append(name)
        if "WELLTAP" not in macro["class"] and any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    check.result("keepouts", not intruders and not outside,
                 f"{len(keepouts)} keep-outs clear, every cell inside the core" if not (intruders or outside)
                 else f"{len(intruders)} cells in keep-outs, {len(outside)} outside the core: "
                      f"{' '.join((intruders + outside)[:5])}")


def check_pins(check, design, settings):
    die = design["die"]
    layer_for = {"north": settings["PIN_LAYER_NS"], "south": settings["PIN_LAYER_NS"],
                 "west": settings["PIN_LAYER_EW"], "east": settings["PIN_LAYER_EW"]}
    wrong, unassigned = [], []
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        side = next((edge for edge in ("north", "south", "west", "east")
                     if any(fnmatch.fnmatchcase(name, pattern)
                            for pattern in tcl_list(settings[f"PIN_EDGE_{edge}"]))), None)
        if side is None:
            unassigned.append(name)
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        rect = pin["rect"]
        edges = {"west": x + rect[0] <= die[0], "east": x + rect[2] >= die[2],
                 "south": y + rect[1] <= die[1], "north": y + rect[3] >= die[3]}
        if not edges[side] or pin["layer"] != layer_for[side]:
            actual = [edge for edge, touches in edges.items() if touches]
            wrong.append(f"{name} on {'/'.join(actual) or 'no edge'} {pin['layer']}, wants {side} {layer_for[side]}")
        counts[side] += 1
    summary = ", ".join(f"{counts[side]} {side}" for side in ("north", "south", "west", "east"))
    check.result("pin_sides", not wrong and not unassigned,
                 summary if not (wrong or unassigned)
                 else "; ".join(wrong[:5] + [f"{name} has no side" for name in unassigned[:5]]))


def check_scan(check, design, macros, settings):
    components = design["components"]
    scan_cells = {settings["SCAN_FLOP_CELL"]}
    if "PORT_REGISTER_CELL" in settings:
        scan_cells.add(settings["PORT_REGISTER_CELL"])
    clock_gate = re.compile(settings["SCAN_CLOCK_GATE_PATTERN"])
    pins_of = defaultdict(dict)
    net_of_port = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                net_of_port[pin] = net
            else:
                pins_of[instance][pin] = net

    def direction(instance, pin):
        return macros[components[instance]["master"]]["pins"].get(pin)

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def single_input(instance):
        inputs = [pin for pin in pins_of[instance] if direction(instance, pin) == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(instance):
        net = pins_of[instance].get("CLK")
        for _ in range(32):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            pin = "CLK" if clock_gate.search(master) else single_input(source[0])
            if pin is None:
                return None
            net = pins_of[source[0]].get(pin)
        return None

    def loads(net):
        return [(instance, pin) for instance, pin in design["nets"].get(net, [])
                if instance != "PIN" and direction(instance, pin) == "INPUT"]

    def ports_on(net):
        return [pin for instance, pin in design["nets"].get(net, []) if instance == "PIN"]

    def repeater_output(instance):
        """The output net of a buffer or inverter, else None."""
        master = components[instance]["master"]
        if master in scan_cells or clock_gate.search(master) or single_input(instance) is None:
            return None
        outputs = [n for pin, n in pins_of[instance].items() if direction(instance, pin) == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def reach(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        scan_inputs, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen or current not in design["nets"]:
                continue
            seen.add(current)
            ports += [port for port in ports_on(current) if port != port_in]
            for instance, pin in loads(current):
                if pin == "SI":
                    scan_inputs.append(instance)
                elif (following := repeater_output(instance)) is not None:
                    todo.append(following)
        return scan_inputs, ports

    def data_source(instance):
        net = pins_of[instance].get("D")
        for _ in range(8):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return ("PIN", source[1])
            if components[source[0]]["master"] in scan_cells:
                return ("FLOP", source[0])
            pin = single_input(source[0])
            if pin is None:
                return None
            net = pins_of[source[0]].get(pin)
        return None

    scan_flops = {name for name, c in components.items() if c["master"] in scan_cells}
    other_flops = [name for name, c in components.items()
                   if re.search(settings["SCAN_FLOP_PATTERN"], c["master"]) and c["master"] not in scan_cells]
    asynchronous = set(tcl_list(settings.get("SCAN_ASYNC_INPUTS", "")))
    on_chain = defaultdict(int)
    problems = []
    chains = [tcl_list(chain) for chain in tcl_list(settings["SCAN_CHAINS"])]
    lengths = []
    for chain_id, clock in chains:
        port_in = f"{settings['SCAN_IN']}[{chain_id}]"
        port_out = f"{settings['SCAN_OUT']}[{chain_id}]"
        net = net_of_port.get(port_in, "")
        length, last, ended = 0, None, False
        for _ in range(len(scan_flops) + 1):
            scan_inputs, ports = reach(net)
            if port_out in ports and not scan_inputs:
                ended = True
                break
            if len(scan_inputs) != 1 or port_out in ports:
                problems.append(f"chain {chain_id} breaks after {length} flops "
                                f"({len(scan_inputs)} scan inputs behind net {net})")
                break
            last = scan_inputs[0]
            on_chain[last] += 1
            length += 1
            if clock_root(last) != clock:
                problems.append(f"chain {chain_id} holds {last} of clock {clock_root(last)}")
            net = pins_of[last].get("QN", "")
        if ended and last is not None:
            source = data_source(last)
            first_stage = source is not None and (
                (source[0] == "PIN" and source[1] in asynchronous)
                or (source[0] == "FLOP" and clock_root(source[1]) != clock_root(last)))
            if first_stage:
                problems.append(f"chain {chain_id} ends on synchronizer first stage {last}")
        elif not problems:
            problems.append(f"chain {chain_id} does not reach {port_out}")
        lengths.append(f"{chain_id}:{clock}:{length}")
    missing = sorted(scan_flops - set(on_chain))
    repeated = sorted(name for name, count in on_chain.items() if count > 1)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if repeated:
        problems.append(f"{len(repeated)} flops on a chain twice, such as {repeated[0]}")
    if other_flops:
        problems.append(f"{len(other_flops)} flops not swapped, such as {other_flops[0]}")
    expected = int(settings.get("SCAN_CHAIN_COUNT", len(chains)))
    if len(chains) != expected:
        problems.append(f"{len(chains)} chains set, {expected} expected")
    check.result("scan_chains", not problems,
                 f"{len(chains)} chains ({' '.join(lengths)}), {len(scan_flops)} scan flops"
                 if not problems else "; ".join(problems[:5]))


def check_layers(check, design, layers, settings, limits_path):
    with open(limits_path, "rb") as handle:
        top_layer = tomllib.load(handle)["routing"]["top_layer"]
    problems = []
    if settings["MAX_ROUTING_LAYER"] != top_layer:
        problems.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, the limit is {top_layer}")
    if layers.index(settings["MIN_ROUTING_LAYER"]) > layers.index(settings["MAX_ROUTING_LAYER"]):
        problems.append("MIN_ROUTING_LAYER lies above MAX_ROUTING_LAYER")
    ceiling = layers.index(top_layer)
    for name, pin in design["pins"].items():
        if pin["layer"] and layers.index(pin["layer"]) > ceiling:
            problems.append(f"pin {name} on {pin['layer']}")
    for layer in design["special_layers"]:
        if layers.index(layer) > ceiling:
            problems.append(f"supply wires on {layer}")
    check.result("routing_layers", not problems,
                 f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
                 f"supply on {' '.join(sorted(design['special_layers']))}" if not problems
                 else "; ".join(problems[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--limits")
    parser.add_argument("--grade", default="base", choices=["base", "fast"],
                        help="speed grade, whose flow settings are read after the level's own")
    args = parser.parse_args()
    suffix = "" if args.grade == "base" else f"_{args.grade}"
    if args.grade != "base":
        os.environ["FLOW_GRADE"] = args.grade
    else:
        os.environ.pop("FLOW_GRADE", None)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings_path = args.settings or os.path.join(root, "flow", args.level, "setup.tcl")
    limits_path = args.limits or os.path.join(root, "signoff", f"{args.level}{suffix}.limits.toml")

    print(f"checking {args.def_path} against {settings_path}, {args.grade} grade")
    settings = read_settings(settings_path)
    lef_paths = [settings["TECH_LEF"]] + tcl_list(settings["SC_LEF"]) + tcl_list(settings.get("ADDITIONAL_LEFS", ""))
    layers, macros, sites = read_lefs(lef_paths)
    design = read_def(args.def_path, sites)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if unknown:
        raise SystemExit(f"no LEF for masters {' '.join(unknown[:5])}")

    check = Check()
    core = check_utilization(check, design, macros, settings)
    check_outline(check, design, macros, settings)
    check_macros(check, design, macros, settings)
    check_keepouts(check, design, macros, settings, core)
    check_pins(check, design, settings)
    check_spares(check, design, macros, settings)
    if "SCAN_CHAINS" in settings:
        check_scan(check, design, macros, settings)
    else:
        check.result("scan_chains", False, "no chains set for this level")
    check_layers(check, design, layers, settings, limits_path)
    print(f"floorplan check: {'PASS' if check.failures == 0 else f'FAIL ({check.failures})'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
