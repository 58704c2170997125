#!/usr/bin/env python3
# SLVT share of a level's cells

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_shares  # noqa: E402

LIMIT_PCT = 28.0
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among a level's standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()
    name = f"slvt_share_{args.top}"

    if not Path(args.netlist).is_file():
        print(f"slvt: missing {args.netlist}")
        print(f"FAIL {name} missing-netlist")
        return 1
    try:
        standard, macros, _ = cell_shares.level_cells(args.netlist, args.top, args.lib_dir)
    except ValueError as error:
        print(f"slvt: {error}")
        print(f"FAIL {name} unreadable")
        return 1
    counts = Counter()
    for master, _ in standard:
        match = cell_shares.THRESHOLD.search(master)
        if not match:
            print(f"slvt: no threshold in the name of {master}")
            print(f"FAIL {name} unparsed")
            return 1
        counts[NAMES[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt: no standard cell in {args.netlist}")
        print(f"FAIL {name} no-cells")
        return 1
    print(f"slvt: {args.top}, {total} standard cells in {args.netlist}, {len(macros)} macro instances left out")
    for threshold in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"slvt: {threshold:5s} {counts[threshold]:7d} {100.0 * counts[threshold] / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} {name} {share:.2f}% limit={args.limit_pct:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {Path(__file__).stem} crash: {error!r}")
        sys.exit(1)
