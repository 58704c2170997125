#!/usr/bin/env python3
# Flat timing across both levels

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import timing_run  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the top with its partitions' netlists and parasitics")
    timing_run.add_level_arguments(parser)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    args = parser.parse_args()
    name = f"flat_timing_{args.top}"
    Path(args.out).mkdir(parents=True, exist_ok=True)

    missing = timing_run.missing_inputs(args)
    if missing:
        print(f"flat timing: cannot run, missing {' '.join(missing)}")
        print(f"FAIL {name} missing-input")
        return 1
    rows, failed = [], False
    for mode in args.modes.split():
        for corner in args.corners.split():
            print(f"flat timing: {args.top} mode {mode} corner {corner}", flush=True)
            try:
                settings = timing_run.level_settings(args, corner, mode, "slack")
                figures, _, log = timing_run.run_session(f"flat_{mode}_{corner}", args.out, settings, args.timeout)
            except timing_run.SessionError as error:
                print(f"flat timing: {error}")
                print(f"FAIL {name} no-figure")
                return 1
            if args.partition and figures.get("partitions", 0) < 1:
                print("flat timing: no partition instance was read")
                print(f"FAIL {name} no-partition")
                return 1
            rows.append((mode, corner, figures))
            failed |= figures["setup_wns_ps"] < 0 or figures["hold_wns_ps"] < 0
    print(f"flat timing: {'mode':6s} {'corner':6s} {'setup WNS':>11s} {'setup TNS':>13s} {'ends':>6s} "
          f"{'hold WNS':>11s} {'hold TNS':>13s} {'ends':>6s}")
    for mode, corner, figures in rows:
        print(f"flat timing: {mode:6s} {corner:6s} {figures['setup_wns_ps']:8.1f} ps {figures['setup_tns_ps']:10.1f} ps "
              f"{int(figures['setup_failing_endpoints']):6d} {figures['hold_wns_ps']:8.1f} ps "
              f"{figures['hold_tns_ps']:10.1f} ps {int(figures['hold_failing_endpoints']):6d}")
    setup = min(figures["setup_wns_ps"] for _, _, figures in rows)
    hold = min(figures["hold_wns_ps"] for _, _, figures in rows)
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} {name} setup_wns={setup:.1f}ps hold_wns={hold:.1f}ps")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {Path(__file__).stem} crash: {error!r}")
        sys.exit(1)
