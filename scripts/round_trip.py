#!/usr/bin/env python3
# Read round trip in exchange cycles

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

BOUND = 7


def say(text):
    print(f"round trip: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Count xclk edges from a gap read request to its data at the partition")
    parser.add_argument("--sources", nargs="+", required=True, help="models, RTL and the top's bench")
    parser.add_argument("--probe", required=True)
    parser.add_argument("--test", default="latency")
    parser.add_argument("--plusargs", default="", help="more plusargs for the bench, such as clock periods")
    parser.add_argument("--bound", type=int, default=BOUND)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--name", default="round_trip_rtl")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = args.name

    files = [Path(path) for path in args.sources + [args.probe]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        say(f"missing {missing}")
        print(f"FAIL {name} missing-file")
        return 1
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in files) + "\n")

    template = os.environ.get("ROUND_TRIP_SIM")
    if not template:
        say("ROUND_TRIP_SIM, the simulator's command line, is not set")
        print(f"FAIL {name} no-simulator")
        return 1
    plusargs = " ".join([f"+test={args.test}"] + args.plusargs.split())
    command = template.format(files=file_list.resolve(), top="round_trip_probe", args=plusargs,
                              out=out.resolve())
    say(f"running the top's bench with the port probe: {plusargs}")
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
    for line in text.splitlines():
        if line.startswith("round trip:") or line.startswith("FIGURE"):
            say(line.replace("round trip: ", ""))
    match = re.search(r"^ROUND_TRIP reads (\d+) longest (-?\d+) shortest (\d+) ambiguous (\d+) unmatched (\d+) "
                      r"unwritten (\d+) pending (\d+)", text, re.M)
    if status != 0 or not match:
        print("\n".join(text.splitlines()[-10:]))
        say(f"the simulation failed or printed no result (exit {status}); see {log_path}")
        print(f"FAIL {name} simulation")
        return 1
    # The bench's own checks are the bench's; a failing run still gives
    # the ports' timing, so it is reported and not judged here.
    say(f"the bench's own verdict: {'BENCH PASS' if 'BENCH PASS' in text else 'BENCH FAIL'}")
    reads, longest, shortest, ambiguous, unmatched, unwritten, pending = (int(value) for value in match.groups())
    say(f"{reads} gap reads returned, {shortest} to {longest} xclk edges from request register to input register")
    say(f"{ambiguous} reads left out because the port already showed their word, "
        f"{unwritten} of unwritten rows, {unmatched} never returned, {pending} still in flight at the end")
    problems = []
    if reads == 0:
        problems.append("no read returned")
    if unmatched:
        problems.append(f"{unmatched} reads never returned")
    if longest > args.bound:
        problems.append(f"{longest} xclk cycles against the bound of {args.bound}")
    for problem in problems:
        say(f"miss: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} {name} xclk_cycles={longest} bound={args.bound} reads={reads}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {Path(__file__).stem} crash: {error!r}")
        sys.exit(1)
