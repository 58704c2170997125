#!/usr/bin/env python3
# Clock skew and insertion across both levels

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import timing_run  # noqa: E402

# skew and insertion limits in ps, by clock name prefix
LIMITS = {"xclk": (100.0, 600.0), "cclk": (100.0, 600.0), "fclk": (80.0, 350.0)}


def limits_of(clock):
    for prefix, limits in LIMITS.items():
        if clock.startswith(prefix):
            return limits
    return None


def main():
    parser = argparse.ArgumentParser(description="Register skew and insertion of every clock, timed flat")
    timing_run.add_level_arguments(parser)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--judge", default="SS", help="corner held to the limits")
    args = parser.parse_args()
    name = f"clock_tree_{args.top}"
    Path(args.out).mkdir(parents=True, exist_ok=True)

    missing = timing_run.missing_inputs(args)
    if missing:
        print(f"clock tree: missing {' '.join(missing)}")
        print(f"FAIL {name} missing-input")
        return 1
    results = {}
    for corner in args.corners.split():
        print(f"clock tree: {args.top} at {corner}, functional mode", flush=True)
        try:
            settings = timing_run.level_settings(args, corner, "func", "clocks")
            results[corner], _, _ = timing_run.run_session(f"clocks_{corner}", args.out, settings, args.timeout)
        except timing_run.SessionError as error:
            print(f"clock tree: {error}")
            print(f"FAIL {name} no-figure")
            return 1

    clocks = sorted({key.split("_")[1] for key in results[args.judge] if key.startswith("clock_")})
    failed = []
    print(f"clock tree: {'clock':7s} {'corner':6s} {'registers':>9s} {'insertion':>10s} {'skew':>8s} {'SRAM offset':>12s}")
    for clock in clocks:
        limits = limits_of(clock)
        if limits is None:
            failed.append(f"{clock} has no limit")
            continue
        for corner in args.corners.split():
            figures = results[corner]
            key = f"clock_{clock}_"
            offset = figures.get(key + "sram_offset_ps")
            print(f"clock tree: {clock:7s} {corner:6s} {int(figures[key + 'registers']):9d} "
                  f"{figures[key + 'insertion_ps']:7.1f} ps {figures[key + 'skew_ps']:5.1f} ps "
                  f"{'' if offset is None else f'{offset:9.1f} ps'}")
        figures = results[args.judge]
        skew, insertion = figures[f"clock_{clock}_skew_ps"], figures[f"clock_{clock}_insertion_ps"]
        if skew > limits[0]:
            failed.append(f"{clock} skew {skew:.1f} ps over {limits[0]:.0f}")
        if insertion > limits[1]:
            failed.append(f"{clock} insertion {insertion:.1f} ps over {limits[1]:.0f}")
    for line in failed:
        print(f"clock tree: miss: {line}")
    worst_skew = max(results[args.judge][f"clock_{clock}_skew_ps"] for clock in clocks)
    worst_insertion = max(results[args.judge][f"clock_{clock}_insertion_ps"] for clock in clocks)
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} {name} skew={worst_skew:.1f}ps insertion={worst_insertion:.1f}ps at {args.judge}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {Path(__file__).stem} crash: {error!r}")
        sys.exit(1)
