#!/usr/bin/env python3
# Targeted mutants of new logic
#
# Each mutant of the list changes one site of the RTL: an
# expression is replaced (a bit stuck at 0 or 1, or inverted), or a statement
# is dropped (a lost reset). All mutants go into one build as a schema: every
# site becomes a choice on the number that the plusarg +mutant_select=N gives, and
# 0 keeps the RTL as written. The bench then runs once with no mutant, where
# every run must pass, and once per mutant, run by run, until a run fails or
# hangs. A mutant that every run passes is a survivor, and the check fails.
# So does a site that is not found exactly once, a module whose header cannot
# be found, a build that fails, or a run without its verdict line.

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SELECT = "mutant_select"


def say(text):
    print(f"targeted mutants: {text}", flush=True)


def fail(reason):
    print(f"FAIL targeted_mutants {reason}", flush=True)
    return 1


class Mutant:
    def __init__(self, number, name, path, site, replacement, what, line, equivalent=False):
        self.equivalent = equivalent
        self.number = number
        self.name = name
        self.path = path
        self.site = site
        self.replacement = replacement
        self.what = what
        self.line = line


def read_list(path):
    """name: file: site => replacement -- what; '#' starts a comment line.

    A line that starts with 'equivalent' names a mutant that no bench can
    catch, and its 'what' gives the reason. It is run like the others, and the
    check fails if a run catches it, since the reason is then wrong.

    A site that ends in ';' is a statement, which an empty replacement drops;
    any other site is an expression. Where the expression alone is not unique,
    the site gives context around it and marks it as <<expression>>."""
    mutants = []
    names = set()
    pattern = re.compile(r"(equivalent )?(\S+): (\S+): (.+?) => ?(.*?) -- (.+)")
    for number, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.fullmatch(line)
        if not match:
            raise ValueError(f"{path}:{number}: not 'name: file: site => replacement -- what'")
        equivalent = bool(match.group(1))
        name, file_name, site, replacement, what = (field.strip() for field in match.groups()[1:])
        if name in names:
            raise ValueError(f"{path}:{number}: mutant {name} listed twice")
        if "<<" in site and not re.fullmatch(r"[^<>]*<<[^<>]+>>[^<>]*", site):
            raise ValueError(f"{path}:{number}: a site marks one expression as <<expression>>")
        if not site.endswith(";") and not replacement:
            raise ValueError(f"{path}:{number}: an expression site needs a replacement")
        names.add(name)
        mutants.append(Mutant(len(mutants) + 1, name, file_name, site, replacement, what, number, equivalent))
    if not mutants:
        raise ValueError(f"{path}: no mutant listed")
    return mutants


def schema(site, mutants):
    """The text that stands at a site: the site unless the number selects one of its mutants."""
    if site.endswith(";"):
        text = site
        for mutant in mutants:
            replacement = mutant.replacement if mutant.replacement else "begin end"
            text = f"if ({SELECT} == {mutant.number}) {replacement} else {text}"
        return text
    text = f"({site})"
    for mutant in mutants:
        text = f"(({SELECT} == {mutant.number}) ? ({mutant.replacement}) : {text})"
    return text


def add_select(text, path):
    """Declare the mutant number after the first module header of a file."""
    match = re.search(r"^module\s+\w+\s*(#\s*\(.*?^\)\s*)?\(.*?^\);[ \t]*$", text, re.S | re.M)
    if not match:
        match = re.search(r"^module\s+\w+\s*;[ \t]*$", text, re.M)
    if not match:
        raise ValueError(f"{path}: no module header found")
    declaration = (f"\n  int {SELECT};\n"
                   f"  initial if (!$value$plusargs(\"{SELECT}=%d\", {SELECT})) {SELECT} = 0;\n")
    return text[:match.end()] + declaration + text[match.end():]


def instrument(source, out, mutants, names):
    copy = out / "schema"
    if copy.exists():
        shutil.rmtree(copy)
    for name in names:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / name, target)
    by_file = {}
    for mutant in mutants:
        by_file.setdefault(mutant.path, []).append(mutant)
    for file_name, group in by_file.items():
        path = copy / file_name
        if not path.is_file():
            raise ValueError(f"{file_name}: no such file in {source}")
        text = path.read_text()
        sites = {}
        for mutant in group:
            sites.setdefault(mutant.site, []).append(mutant)
        # every site is found once in the file as written, before any is replaced
        places = []
        for site, members in sites.items():
            marked = re.fullmatch(r"(.*)<<(.+)>>(.*)", site, re.S)
            context = site.replace("<<", "").replace(">>", "") if marked else site
            count = text.count(context)
            if count != 1:
                names = ", ".join(m.name for m in members)
                raise ValueError(f"{file_name}: site '{site}' of {names} found {count} times, not once")
            start = text.index(context)
            if marked:
                start += len(marked.group(1))
                site = marked.group(2)
            places.append((start, start + len(site), site, members))
        places.sort()
        for first, second in zip(places, places[1:]):
            if second[0] < first[1]:
                raise ValueError(f"{file_name}: sites '{first[2]}' and '{second[2]}' overlap")
        for start, end, site, members in reversed(places):
            text = text[:start] + schema(site, members) + text[end:]
        path.write_text(add_select(text, file_name))
    return copy


def verdict(log_text, status):
    """None when the run passed, else the reason that it failed."""
    if status != 0:
        return f"exit {status}"
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line:
            return line.strip()[:160]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS as the last line"
    return None


def run_one(binary, root, run, period, number, log_path, timeout):
    arguments = run.split() + [f"+{SELECT}={number}", f"+period_ns={period}"]
    try:
        result = subprocess.run([str(binary)] + arguments, cwd=root, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=timeout, text=True, errors="replace")
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        text = output if isinstance(output, str) else output.decode(errors="replace")
        log_path.write_text(text + f"\n(stopped after {timeout} s)\n")
        return "hang", f"ran past {timeout} s"
    log_path.write_text(text)
    reason = verdict(text, status)
    return ("pass", None) if reason is None else ("fail", reason)


def main():
    parser = argparse.ArgumentParser(description="Catch every listed mutant of new logic with the bench")
    parser.add_argument("--list", required=True, help="the mutant list")
    parser.add_argument("--src", required=True, help="the folder that the description's paths start from")
    parser.add_argument("--design", required=True, help="the design description")
    parser.add_argument("--model", action="append", default=[], help="cell model that the RTL instantiates")
    parser.add_argument("--first", default="+test=registers", help="the run tried first")
    parser.add_argument("--run", action="append", default=[],
                        help="a run of the description to make (default: every run)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    template = os.environ.get("TARGETED_MUTANT_BUILD")
    if not template:
        return fail("no-simulator: TARGETED_MUTANT_BUILD, the simulator's build command, is not set")
    try:
        mutants = read_list(args.list)
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        runs = list(bench["plusargs"])
        period = design["clocks"][0]["period_ns"]
        source = Path(args.src).resolve()
        names = [str(Path(name).resolve().relative_to(source)) for name in design["files"] + bench["files"]]
        copy = instrument(source, out, mutants, names)
    except (OSError, ValueError, KeyError, IndexError) as error:
        return fail(f"bad-input: {error}")
    unknown = [run for run in args.run if run not in runs]
    if unknown:
        return fail(f"bad-input: runs {unknown} are not in {args.design}")
    if args.run:
        runs = list(args.run)
    if args.first in runs:
        runs.remove(args.first)
        runs.insert(0, args.first)
    say(f"{len(mutants)} mutants on {len(set(m.site for m in mutants))} sites, schema in {copy}")

    models = [Path(model).resolve() for model in args.model]
    # the description names files by their paths from the source folder
    try:
        files = models + [copy / Path(name).resolve().relative_to(source)
                          for name in design["files"] + bench["files"]]
    except ValueError as error:
        return fail(f"bad-input: a file of the description lies outside {source}: {error}")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return fail(f"missing-file: {missing}")
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    build_log = out / "build.log"
    command = template.format(files=file_list, top=bench["top"], out=out)
    say("building the bench with every mutant in it")
    with open(build_log, "w") as log:
        status = subprocess.run(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT, cwd=out).returncode
    binary = out / "obj" / "bench"
    if status != 0 or not binary.is_file():
        print(build_log.read_text()[-3000:])
        return fail(f"build: exit {status}, log in {build_log}")

    logs = out / "runs"
    if logs.exists():
        shutil.rmtree(logs)
    logs.mkdir()

    def name_of(run):
        return re.sub(r"[^A-Za-z0-9_=,]", "", run.replace(" ", ",")).replace("=", "-")

    # with no mutant, every run passes
    say(f"no mutant: {len(runs)} runs")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(binary, source, run, period, 0,
                                                    logs / f"0_{name_of(run)}.log", args.timeout), runs))
    broken = [(run, reason) for run, (state, reason) in zip(runs, results) if state != "pass"]
    for run, reason in broken:
        say(f"no mutant: run {run} failed: {reason}")
    if broken:
        return fail("the bench fails with no mutant on")

    def hunt(mutant):
        for run in runs:
            state, reason = run_one(binary, source, run, period, mutant.number,
                                    logs / f"{mutant.number}_{name_of(run)}.log", args.timeout)
            if state != "pass":
                return mutant, run, state, reason
        return mutant, None, "survived", None

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(hunt, mutants))

    table = out / "mutants.csv"
    survivors = []
    wrong = []
    with open(table, "w") as csv:
        csv.write("number,name,file,listed,verdict,run,reason\n")
        for mutant, run, state, reason in outcomes:
            caught = state in ("fail", "hang")
            if mutant.equivalent and caught:
                wrong.append(mutant)
            if not mutant.equivalent and not caught:
                survivors.append(mutant)
            clean = (reason or "").replace(",", ";").replace('"', "'")
            listed = "equivalent" if mutant.equivalent else "to catch"
            csv.write(f"{mutant.number},{mutant.name},{mutant.path},{listed},{'caught' if caught else 'SURVIVED'},"
                      f"{run or ''},{clean}\n")
            where = f"by {run}: {reason}" if caught else "by no run"
            if mutant.equivalent:
                where += " (listed as equivalent)"
            say(f"{mutant.name:4} {'caught' if caught else 'SURVIVED':8} {mutant.what}; {where}")
    say(f"table in {table}, run logs in {logs}")
    to_catch = [m for m in mutants if not m.equivalent]
    equivalent = [m for m in mutants if m.equivalent]
    print(f"FIGURE targeted_mutants_caught {len(to_catch) - len(survivors)} of {len(to_catch)}, "
          f"{len(equivalent) - len(wrong)} of {len(equivalent)} listed as equivalent survived")
    if wrong:
        return fail(f"caught though listed as equivalent: {', '.join(m.name for m in wrong)}")
    if survivors:
        return fail(f"survivors: {', '.join(m.name for m in survivors)}")
    print(f"PASS targeted_mutants every one of {len(to_catch)} mutants caught, "
          f"{len(equivalent)} listed as equivalent survived as their reasons say")
    return 0


if __name__ == "__main__":
    sys.exit(main())
