#!/usr/bin/env python3
# Spare cells of a level

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lefs, read_settings, tcl_list  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def progress(text):
    print(f"spares: {text}", file=sys.stderr, flush=True)


def family(master):
    match = re.match(r"(.+?)x(p?\d+)_", master)
    return match.group(1) if match else master


class Level:
    def __init__(self, level, def_path, settings_path):
        progress(f"reading settings {settings_path}")
        self.settings = read_settings(settings_path)
        self.groups = [tcl_list(entry)[0] for entry in tcl_list(self.settings.get("SPARE_GROUPS", ""))]
        self.clock_gate = re.compile(self.settings.get("SCAN_CLOCK_GATE_PATTERN", r"^ICGx"))
        lefs = [self.settings["TECH_LEF"]] + tcl_list(self.settings["SC_LEF"]) \
            + tcl_list(self.settings.get("ADDITIONAL_LEFS", ""))
        progress(f"reading {len(lefs)} LEF files")
        _, self.macros, sites = read_lefs(lefs)
        if not Path(def_path).is_file():
            raise SystemExit(f"spares: no DEF {def_path}")
        progress(f"reading {def_path}")
        self.design = read_def(def_path, sites)
        self.dbu = self.design["dbu"]
        self.components = self.design["components"]
        unknown = sorted({c["master"] for c in self.components.values()} - set(self.macros))
        if unknown:
            raise SystemExit(f"spares: no LEF for masters {' '.join(unknown[:5])}")

        # keep the connections of each net, not its wire points
        self.nets = {}
        self.pins_of = defaultdict(dict)
        for net, connections in self.design["nets"].items():
            kept = [(inst, pin) for inst, pin in connections if inst == "PIN" or inst in self.components]
            self.nets[net] = kept
            for inst, pin in kept:
                if inst != "PIN":
                    self.pins_of[inst][pin] = net

    def pins(self, inst, direction):
        return [pin for pin, way in self.macros[self.components[inst]["master"]]["pins"].items()
                if way == direction]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
            elif pin in self.pins(inst, "OUTPUT"):
                return inst, pin
        return None

    def clock_root(self, inst):
        """The clock port behind a CLK pin, through repeaters and clock gates."""
        net = self.pins_of[inst].get("CLK")
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.components[source[0]]["master"]
            inputs = ["CLK"] if self.clock_gate.search(master) else self.pins(source[0], "INPUT")
            if len(inputs) != 1:
                return None
            net = self.pins_of[source[0]].get(inputs[0])
        return None

    def output_free(self, inst):
        return all(len(self.nets.get(self.pins_of[inst].get(pin), [None])) <= 1
                   for pin in self.pins(inst, "OUTPUT"))

    def spares(self):
        """Every spare with its group, clock and state, and the problems found."""
        found, problems = [], []
        tie_nets = {self.pins_of[name].get(pin) for name in self.components
                    if re.match(r"spare_\w+_tie_\d+$", name) for pin in self.pins(name, "OUTPUT")}
        tie_nets.discard(None)
        for name, component in sorted(self.components.items()):
            if not name.startswith("spare_"):
                continue
            groups = [g for g in self.groups if name.startswith(f"spare_{g}_")]
            if not groups:
                problems.append(f"{name} belongs to no group")
                continue
            group = max(groups, key=len)
            suffix = name[len(f"spare_{group}_"):]
            master = component["master"]
            spare = {"group": group, "name": name, "type": family(master), "master": master,
                     "clock": "", "x": component["x"] / self.dbu, "y": component["y"] / self.dbu,
                     "orient": component["orient"]}
            inputs = self.pins(name, "INPUT")

            # judge the cell by what its name says it is
            if re.fullmatch(r"tie_\d+", suffix):
                loads = [inst for pin in self.pins(name, "OUTPUT")
                         for inst, _ in self.nets.get(self.pins_of[name].get(pin), [])]
                spare["free"] = all(inst.startswith("spare_") for inst in loads)
            elif match := re.fullmatch(r"flop_(\w+)", suffix):
                root = self.clock_root(name)
                if root is None:
                    problems.append(f"{name}: clock cannot be traced from its CLK pin")
                elif root != match.group(1):
                    problems.append(f"{name}: clock traced to {root}, not the {match.group(1)} of its name")
                spare["clock"] = root or "?"
                spare["free"] = self.pins_of[name].get("D") in tie_nets
            elif re.fullmatch(r"[a-z0-9]+_\d+", suffix):
                spare["free"] = bool(inputs) and self.output_free(name) and all(
                    self.pins_of[name].get(pin) in tie_nets for pin in inputs)
            else:
                problems.append(f"{name}: no spare kind in the name")
                continue
            found.append(spare)
        found.sort(key=lambda s: (self.groups.index(s["group"]), s["name"]))
        if not found and not problems:
            raise SystemExit(f"spares: no spare cell in the DEF (groups set: {' '.join(self.groups) or 'none'})")
        present = {spare["group"] for spare in found}
        problems += [f"group {group} has no spare" for group in self.groups if group not in present]
        return found, problems


def free_flops(spares):
    counts = Counter(s["clock"] for s in spares if s["free"] and s["clock"])
    return ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items())) or "none"


def show_list(level, spares):
    print(f"{'group':<16} {'instance':<34} {'type':<6} {'master':<22} {'clock':<6} "
          f"{'x um':>9} {'y um':>9} {'orient':<6} state")
    for spare in spares:
        print(f"{spare['group']:<16} {spare['name']:<34} {spare['type']:<6} {spare['master']:<22} "
              f"{spare['clock'] or '-':<6} {spare['x']:>9.3f} {spare['y']:>9.3f} {spare['orient']:<6} "
              f"{'FREE' if spare['free'] else 'USED'}")

    # summarize each group, then the level
    by_group = defaultdict(list)
    for spare in spares:
        by_group[spare["group"]].append(spare)
    for group, members in by_group.items():
        print(f"group {group}: {len(members)} cells, {sum(s['free'] for s in members)} free, "
              f"free flops {free_flops(members)}")
    print(f"total {level}: {len(by_group)} groups, {len(spares)} cells, {sum(s['free'] for s in spares)} free, "
          f"free flops {free_flops(spares)}")


def pick(level, spares, kind, x, y, clock, count):
    kind = kind.upper()
    of_type = [s for s in spares if s["type"] == kind]
    if not of_type:
        known = " ".join(sorted({s["type"] for s in spares}))
        raise SystemExit(f"spares: no spare of type {kind} in {level} (types: {known})")
    if clock and not any(s["clock"] for s in of_type):
        raise SystemExit(f"spares: {kind} has no clock, and --clock picks flops only")
    free = [s for s in of_type if s["free"] and (not clock or s["clock"] == clock)]
    wanted = f"{kind} on clock {clock}" if clock else kind
    detail = f" (free flops: {free_flops(of_type)})" if clock else ""
    if not free:
        raise SystemExit(f"spares: no free {wanted} in {level}{detail}")
    if len(free) < count:
        raise SystemExit(f"spares: only {len(free)} free {wanted} in {level}, {count} wanted{detail}")

    # rank by Manhattan distance from the point to each cell's lower left
    for spare in free:
        spare["distance"] = abs(spare["x"] - x) + abs(spare["y"] - y)
    for spare in sorted(free, key=lambda s: (s["distance"], s["name"]))[:count]:
        print(f"pick: {spare['name']} ({spare['master']}{', ' + spare['clock'] if spare['clock'] else ''}) "
              f"group {spare['group']} at {spare['x']:.3f} {spare['y']:.3f} um {spare['orient']}, "
              f"{spare['distance']:.3f} um away")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a level, or pick the nearest free ones")
    parser.add_argument("command", choices=["list", "pick"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", help="the level's flow settings (default flow/<level>/setup.tcl)")
    parser.add_argument("--type", help="cell type to pick, such as NAND2, AOI22 or SDFH")
    parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="point in um")
    parser.add_argument("--clock", help="clock of the flop to pick")
    parser.add_argument("--count", type=int, default=1)
    args = parser.parse_args()
    if args.command == "pick" and (args.type is None or args.at is None or args.count < 1):
        parser.error("pick needs --type, --at and a --count of at least 1")

    level = Level(args.level, args.def_path, args.settings or ROOT / "flow" / args.level / "setup.tcl")
    spares, problems = level.spares()
    if args.command == "list":
        show_list(args.level, spares)
    for problem in problems:
        print(f"spares: error: {problem}", file=sys.stderr)
    if problems:
        print(f"spares: {args.level} FAILED with {len(problems)} problems", file=sys.stderr)
        return 1
    if args.command == "pick":
        pick(args.level, spares, args.type, *args.at, args.clock, args.count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
