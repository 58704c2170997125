#!/usr/bin/env python3
# Hold-buffer area of a level

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_shares  # noqa: E402

DEFAULT_PATTERN = r"^hold[0-9]+$"


def flow_pattern(settings):
    """The hold-buffer name pattern that the level's flow settings give."""
    if settings and Path(settings).is_file():
        match = re.search(r"set ::env\(HOLD_BUFFER_PATTERN\) \{([^}]*)\}", Path(settings).read_text())
        if match:
            return match.group(1), f"HOLD_BUFFER_PATTERN of {settings}"
    return DEFAULT_PATTERN, "the timing repair's own names"


def is_buffer(cell):
    if cell.is_sequential() or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return False
    function = cell.pins[cell.outputs()[0]]["function"] or ""
    return function.strip("() ") == cell.inputs()[0]


def main():
    parser = argparse.ArgumentParser(description="Area of the buffers that hold repair inserted, against standard-cell area")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--settings", help="the level's flow settings, for the hold-buffer names")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()
    name = f"hold_buffers_{args.top}"

    if not Path(args.netlist).is_file():
        print(f"hold buffers: missing {args.netlist}")
        print(f"FAIL {name} missing-netlist")
        return 1
    pattern, source = flow_pattern(args.settings)
    print(f"hold buffers: {args.top}, instances named as {pattern} ({source})")
    try:
        standard, macros, cells = cell_shares.level_cells(args.netlist, args.top, args.lib_dir)
    except ValueError as error:
        print(f"hold buffers: {error}")
        print(f"FAIL {name} unreadable")
        return 1
    area = sum(cells[master].area for master, _ in standard)
    hold = [(master, instance) for master, instance in standard if re.match(pattern, instance)]
    odd = sorted({master for master, _ in hold if not is_buffer(cells[master])})
    if odd:
        print(f"hold buffers: cells named as hold buffers that are no buffers: {odd}")
        print(f"FAIL {name} not-buffers")
        return 1
    if not hold:
        print("hold buffers: no instance carries a hold-buffer name, so the naming is not what this check reads")
        print(f"FAIL {name} none-found")
        return 1
    hold_area = sum(cells[master].area for master, _ in hold)
    share = 100.0 * hold_area / area
    kinds = {}
    for master, _ in hold:
        kinds[master] = kinds.get(master, 0) + 1
    print(f"hold buffers: {len(hold)} buffers, {hold_area:.2f} um2, of {len(standard)} standard cells, {area:.2f} um2")
    print("hold buffers: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} {name} {share:.2f}% limit={args.limit_pct:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {Path(__file__).stem} crash: {error!r}")
        sys.exit(1)
