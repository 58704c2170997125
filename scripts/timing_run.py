# One timing session on a routed level

import os
import re
import shlex
import subprocess
from pathlib import Path

HERE = Path(__file__).resolve().parent
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")


class SessionError(Exception):
    pass


def corner_libraries(lib_dir, corner, macro_libs=()):
    """The kit's cell views of one corner, every threshold, then the macros'."""
    libs = []
    for group in GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"))
            if not found:
                raise SessionError(f"no {group} {threshold} view at corner {corner} in {lib_dir}")
            libs.append(str(found[0]))
    return libs + [str(path) for path in macro_libs]


def run_session(label, out, settings, timeout):
    """Run scripts/timing_figures.tcl with the settings; return figures, Gray buses and the log."""
    command = os.environ.get("TIMING_RUN")
    if not command:
        raise SessionError("TIMING_RUN, the timer's command line, is not set")
    environment = dict(os.environ)
    environment.update({key: " ".join(value) if isinstance(value, (list, tuple)) else str(value)
                        for key, value in settings.items()})
    log_path = Path(out) / f"{label}.log"
    arguments = shlex.split(command) + [str(HERE / "timing_figures.tcl")]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout, stdin=subprocess.DEVNULL).returncode
        except subprocess.TimeoutExpired:
            raise SessionError(f"{label}: the timer ran past {timeout} s")
    text = log_path.read_text()
    missing = re.findall(r"^MISSING (.*)$", text, re.M)
    if missing:
        raise SessionError(f"{label}: missing {', '.join(missing)}")
    unparsed = re.findall(r"^UNPARSED (.*)$", text, re.M)
    if unparsed:
        raise SessionError(f"{label}: {unparsed[0]}")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors or "timing: done" not in text:
        detail = errors[0] if errors else f"exit {status}"
        raise SessionError(f"{label}: the timer failed ({detail}); see {log_path}")
    figures = {}
    for key, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        figures[key] = float(value)
    gray = []
    for match in re.finditer(r"^GRAY (\S+) bits (\d+) spread_ps (\S+) late_spread_ps (\S+) latest_ps (\S+)$", text, re.M):
        gray.append((match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4)),
                     float(match.group(5))))
    return figures, gray, log_path


def level_settings(args, corner, mode, tasks):
    """Session settings for one level: the top links the partition's netlist and parasitics."""
    libs = corner_libraries(args.lib_dir, corner, args.macro_lib)
    settings = {
        "CHECK_TOP": args.top, "CHECK_CORNER": corner, "CHECK_MODE": mode, "CHECK_TASKS": tasks,
        "CHECK_LIBS": libs, "CHECK_NETLISTS": [args.netlist] + ([args.partition_netlist] if args.partition_netlist else []),
        "CHECK_SPEF": args.spef, "CHECK_SDC": args.sdc.replace("MODE", mode),
        "CHECK_PARTITION": args.partition or "", "CHECK_PARTITION_SPEF": args.partition_spef or "",
    }
    return settings


def add_level_arguments(parser):
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="constraints, with MODE for the mode's name")
    parser.add_argument("--partition", help="master of the hardened partition, timed flat")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-spef")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)


def missing_inputs(args):
    paths = [args.netlist, args.spef, args.partition_netlist, args.partition_spef]
    return [path for path in paths if path and not Path(path).is_file()]
