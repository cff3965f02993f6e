#!/usr/bin/env python3
# Hand-off read-back

import argparse
import concurrent.futures
import copy
import datetime
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

LEVELS = {"cte_slice": None, "jarosite_cte": "cte_slice"}
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
SLICES = 8
TIMEOUT = 3600

# OpenSTA only warns when a name matches nothing or a cell has no library,
# so these warnings fail the check.
UNMATCHED = re.compile(r"^(Warning \d+:|\[WARNING [A-Z]+-\d+\]).*(not found|no valid objects|black box)")
ERROR = re.compile(r"^(Error\b|\[ERROR [A-Z]+-\d+\])")


class Check:
    def __init__(self, name, tool, script, files, libs=(), env=None, args=()):
        self.name = name
        self.tool = tool
        self.script = script
        self.files = dict(files)
        self.libs = list(libs)
        self.env = dict(env or {})
        self.args = list(args)

    def inputs(self):
        return list(self.files.values()) + self.libs

    def command(self):
        if self.tool == "openroad":
            return [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-no_splash", self.script]
        if self.tool == "sta":
            return [os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-exit", self.script]
        arguments = []
        for key, path in self.files.items():
            arguments += [f"--{key}", str(path)]
        return [os.environ.get("KLAYOUT_PYTHON", "python3"), self.script] + arguments + self.args


def kit_libs(level, corner):
    name = f"HANDOFF_KIT_LIBS_{level}_{corner}"
    if not os.environ.get(name, "").split():
        raise SystemExit(f"handoff_check: {name} is not set")
    return [Path(lib) for lib in os.environ[name].split()]


def plan(handoff):
    technology = Path(os.environ.get("HANDOFF_TECH_LEF", ""))
    checks = []
    for level, block in LEVELS.items():
        folder = handoff / level
        netlist = folder / f"{level}.v"

        def libs(corner):
            return kit_libs(level, corner) + ([handoff / block / f"{block}_{corner}.lib"] if block else [])

        design = {"HANDOFF_DESIGN": level}
        for corner in CORNERS:
            checks.append(Check(f"lef_lib/{level}/{corner}", "openroad", "scripts/handoff_lef_lib.tcl",
                                {"HANDOFF_TECH_LEF": technology, "HANDOFF_LEF": folder / f"{level}.lef",
                                 "HANDOFF_LIB": folder / f"{level}_{corner}.lib", "HANDOFF_NETLIST": netlist},
                                env=design))
        for mode in MODES:
            checks.append(Check(f"sdc/{level}/{mode}", "sta", "scripts/handoff_sta.tcl",
                                {"HANDOFF_NETLIST": netlist, "HANDOFF_SDC": folder / f"{level}_{mode}.sdc"},
                                libs("slow"), dict(design, HANDOFF_LATENCY="1" if block is None else "0")))
        for corner in CORNERS:
            checks.append(Check(f"spef/{level}/{corner}", "sta", "scripts/handoff_sta.tcl",
                                {"HANDOFF_NETLIST": netlist, "HANDOFF_SPEF": folder / f"{level}_{corner}.spef"},
                                libs(corner), design))
        files = {"gds": folder / f"{level}.gds"}
        arguments = ["--top", level]
        if block:
            arguments += ["--block", block, "--count", str(SLICES)]
        else:
            files["lef"] = folder / f"{level}.lef"
        checks.append(Check(f"gds/{level}", "python", "scripts/handoff_gds.py", files, args=arguments))
    return checks


def run(check, work):
    folder = work / check.name.replace("/", "_")
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "session.log"
    start = time.time()
    missing = [str(path) for path in check.inputs() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        return check.name, False, [f"{path} is missing" for path in missing], 0, log
    env = dict(os.environ, HANDOFF_WORK=str(folder), **check.env)
    if check.tool != "python":
        env.update({key: str(path) for key, path in check.files.items()})
        env["HANDOFF_LIBS"] = " ".join(str(lib) for lib in check.libs)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(check.command(), env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return check.name, False, [f"timed out after {TIMEOUT} s, see {log}"], time.time() - start, log
    except OSError as error:
        return check.name, False, [f"cannot run {check.command()[0]}: {error}"], time.time() - start, log

    # Read the session's result
    failures = []
    results = []
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("handoff: FAIL "):
            failures.append(line[len("handoff: FAIL "):])
        elif line.startswith("handoff: result "):
            results.append(line[len("handoff: result "):])
        elif line == "handoff: done":
            done = True
        elif UNMATCHED.match(line):
            failures.append(f"unmatched: {line.strip()}")
        elif ERROR.match(line):
            failures.append(f"error: {line.strip()}")
    if status != 0 and not failures:
        failures.append(f"exit {status} without a failure line, see {log}")
    if not done:
        failures.append(f"the session ended before its result, see {log}")
    if not failures and len(results) != 1:
        failures.append(f"{len(results)} result lines in {log}")
    passed = not failures
    return check.name, passed, results if passed else failures, time.time() - start, log


def run_all(checks, work, jobs):
    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, check, work) for check in checks]
        for future in concurrent.futures.as_completed(futures):
            name, passed, lines, seconds, log = future.result()
            verdict = "PASS" if passed else "FAIL"
            print(f"handoff-check: {verdict} {name} in {seconds:.0f} s: {'; '.join(lines)[:300]}", flush=True)
            outcomes.append((name, passed, lines, seconds, log))
    order = [check.name for check in checks]
    return sorted(outcomes, key=lambda outcome: order.index(outcome[0]))


def read_case(path):
    header = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^# (Check|View|Expect): (.*)$", line)
        if match:
            header[match.group(1)] = match.group(2).strip()
    return header


def run_cases(checks, handoff, work, folder, jobs):
    cases = sorted(path for path in folder.iterdir() if path.suffix in (".sed", ".py"))
    prepared = []
    problems = {}
    for case in cases:
        header = read_case(case)
        found = [check for check in checks if check.name == header.get("Check")]
        if not found or "Expect" not in header:
            problems[case.stem] = "has no Check line that names a check, or no Expect line"
            continue
        check = copy.deepcopy(found[0])
        check.name = case.stem
        if case.suffix == ".py":
            check.args += ["--case", str(case)]
        else:
            view = handoff / header.get("View", "")
            altered = work / case.stem / view.name
            altered.parent.mkdir(parents=True, exist_ok=True)
            if not view.is_file():
                problems[case.stem] = f"its view {view} is missing"
                continue
            with open(altered, "w") as handle:
                subprocess.run(["sed", "-f", str(case), str(view)], stdout=handle, check=True)
            if altered.read_bytes() == view.read_bytes():
                problems[case.stem] = f"changed nothing in {view}"
                continue
            check.files = {key: altered if path == view else path for key, path in check.files.items()}
            check.libs = [altered if path == view else path for path in check.libs]
        prepared.append((case, header["Expect"], check))

    outcomes = {name: (passed, lines) for name, passed, lines, _, _ in
                run_all([check for _, _, check in prepared], work, jobs)}
    failed = len(problems)
    for name, problem in problems.items():
        print(f"handoff-check-cases: {name} {problem}")
    for case, expect, check in prepared:
        passed, lines = outcomes[check.name]
        shown = [line for line in lines if expect in line]
        if not passed and shown:
            print(f"handoff-check-cases: {case.stem} failed as expected: {shown[0][:200]}")
        else:
            print(f"handoff-check-cases: {case.stem} did not fail with '{expect}': {'; '.join(lines)[:200]}")
            failed += 1
    print(f"handoff-check-cases: {len(cases) - failed} of {len(cases)} failed as expected")
    return 0 if cases and not failed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--only", nargs="*", default=[], help="patterns of check names")
    parser.add_argument("--cases", type=Path, help="folder of bad inputs")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    checks = plan(args.handoff)
    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)
    if args.cases:
        return run_cases(checks, args.handoff, args.work, args.cases, args.jobs)

    if args.only:
        checks = [check for check in checks if any(fnmatch.fnmatch(check.name, pattern) for pattern in args.only)]
        if not checks:
            print(f"handoff-check: no check matches {args.only}")
            return 1
    print(f"handoff-check: {len(checks)} checks on {args.handoff}, {args.jobs} at a time", flush=True)
    outcomes = run_all(checks, args.work, args.jobs)

    # Write the record
    failed = sum(1 for outcome in outcomes if not outcome[1])
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [f"Read-back of {args.handoff}, {stamp}"]
    if args.only:
        lines.append(f"Only the checks matching {' '.join(args.only)}")
    lines.append("")
    for name, passed, results, seconds, log in outcomes:
        lines.append(f"{'PASS' if passed else 'FAIL'} {name} ({seconds:.0f} s)")
        lines += [f"  {line}" for line in results]
        if not passed and log.is_file():
            lines.append(f"  log {log}")
    lines += ["", f"handoff-check: {len(outcomes) - failed} passed, {failed} failed"]
    out = args.out or args.work / "readback.txt"
    out.write_text("\n".join(lines) + "\n")
    print(f"handoff-check: {len(outcomes) - failed} passed, {failed} failed, record in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
