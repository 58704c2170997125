#!/usr/bin/env python3
# Gray pointer bit-to-bit skew

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import timing_run  # noqa: E402

LIMIT_PS = 420.0


def main():
    parser = argparse.ArgumentParser(description="Spread of arrivals at the first synchronizer stage of each Gray bus")
    timing_run.add_level_arguments(parser)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS)
    args = parser.parse_args()
    name = f"gray_skew_{args.top}"
    Path(args.out).mkdir(parents=True, exist_ok=True)

    missing = timing_run.missing_inputs(args)
    if missing:
        print(f"gray skew: missing {' '.join(missing)}")
        print(f"FAIL {name} missing-input")
        return 1
    print(f"gray skew: {args.top} at {args.corner}, functional mode", flush=True)
    try:
        settings = timing_run.level_settings(args, args.corner, "func", "gray")
        figures, buses, log = timing_run.run_session(f"gray_{args.corner}", args.out, settings, args.timeout)
    except timing_run.SessionError as error:
        print(f"gray skew: {error}")
        print(f"FAIL {name} no-figure")
        return 1

    # six 5-bit FIFO pointers and the 8-bit delivered count per partition
    partitions = max(1, int(figures.get("partitions", 0)))
    widths = sorted(bits for _, bits, _, _, _ in buses)
    expected = sorted([5] * 6 * partitions + [8] * partitions)
    if widths != expected:
        print(f"gray skew: {len(buses)} buses found of widths {widths}, expected {expected}")
        print(f"FAIL {name} buses={len(buses)}")
        return 1
    print(f"gray skew: {'bus':48s} {'spread':>9s} {'late only':>10s} {'latest':>9s}")
    for bus, bits, spread, late_spread, latest in buses:
        print(f"gray skew: {bus:48s} {spread:7.1f} ps {late_spread:8.1f} ps {latest:7.1f} ps")
    worst_bus, _, worst, _, _ = max(buses, key=lambda bus: bus[2])
    print(f"gray skew: widest {worst:.1f} ps on {worst_bus}, limit {args.limit_ps:.0f} ps; timer log {log}")
    verdict = "PASS" if worst <= args.limit_ps else "FAIL"
    print(f"{verdict} {name} {worst:.1f}ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {Path(__file__).stem} crash: {error!r}")
        sys.exit(1)
