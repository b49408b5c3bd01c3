#!/usr/bin/env python3
"""Hand-off timing against sign-off"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

LEVELS = ("westbury_tile", "westbury")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
TOLERANCE = 1.0
# The reports give slacks in ns to four places, so they can stand 0.05 ps off sign-off's own figure.
REPORT_ROUNDING = 0.051
# Only the kit's own Liberty remarks and the physical-only cells, which have no timing view, may warn.
EXPECTED_WARNINGS = (r"Warning 1212: .* timing group from output port\.$",
                     r"Warning 198: .* module (FILLER|TAPCELL)\w* not found\. Creating black box for \S+\.$")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")


class Miss(Exception):
    pass


def signoff_slacks(folder):
    """Worst setup and hold slack in ps from sign-off's facts, confirmed by its path reports."""
    worst = {}
    facts = os.path.join(folder, "sta.tsv")
    if not os.path.isfile(facts):
        raise Miss(f"{facts} is missing")
    with open(facts) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "worst":
                continue
            if len(fields) != 3 or fields[1] not in ("max", "min") or fields[1] in worst:
                raise Miss(f"{facts}: can't read '{line.strip()}'")
            try:
                worst[fields[1]] = float(fields[2]) * 1000.0
            except ValueError:
                raise Miss(f"{facts}: can't read '{line.strip()}'") from None
    for side, name in (("max", "setup.rpt"), ("min", "hold.rpt")):
        if side not in worst:
            raise Miss(f"{facts} has no worst {side} slack")
        report = os.path.join(folder, name)
        if not os.path.isfile(report):
            raise Miss(f"{report} is missing")
        with open(report) as stream:
            slacks = [float(value) * 1000.0 for value in
                      re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$", stream.read(), re.M)]
        if not slacks:
            raise Miss(f"{report} holds no slack")
        if abs(min(slacks) - worst[side]) > REPORT_ROUNDING:
            raise Miss(f"{report} gives {min(slacks):.3f} ps, {facts} {worst[side]:.3f} ps")
    return worst["max"], worst["min"]


def handoff_slacks(args, level, mode, corner):
    """Worst setup and hold slack in ps from the timer on the hand-off files alone."""
    log = os.path.join(args.logs, f"{level}.{mode}.{corner}.log")
    environment = dict(os.environ, HANDOFF_VIEWS=args.views, HANDOFF_LEVEL=level, HANDOFF_MODE=mode,
                       HANDOFF_CORNER=corner)
    if args.sdc:
        environment["HANDOFF_SDC"] = args.sdc
    command = args.sta.split() + ["-no_splash", "-threads", "1", "-exit", SCRIPT]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Miss(f"the timer ran over {args.timeout} s, see {log}") from None
    except OSError as error:
        raise Miss(f"the timer can't run: {error}") from None
    with open(log) as stream:
        text = stream.read()
    failed = re.search(r"^FAIL hand-off timing: (.*)$", text, re.M)
    if failed:
        raise Miss(failed.group(1))
    for line in text.splitlines():
        if re.match(r"^(Error|Warning)\b", line) and not any(re.match(allowed, line) for allowed in EXPECTED_WARNINGS):
            raise Miss(f"{line.strip()} (see {log})")
    if status != 0:
        raise Miss(f"the timer ended with status {status}, see {log}")
    found = re.findall(r"^RESULT setup (\S+) hold (\S+)$", text, re.M)
    if len(found) != 1:
        raise Miss(f"no result line in {log}")
    try:
        setup, hold = (float(value) for value in found[0])
    except ValueError:
        raise Miss(f"can't read '{' '.join(found[0])}' in {log}") from None
    if not all(abs(value) < 1e9 for value in (setup, hold)):
        raise Miss(f"no constrained path for setup or hold, see {log}")
    return setup, hold


def run_case(args, case):
    level, mode, corner = case
    row = {"case": case}
    start = time.monotonic()
    try:
        row["signoff"] = signoff_slacks(os.path.join(args.signoff, args.names.get(level, level), "timing", mode, corner))
        row["handoff"] = handoff_slacks(args, level, mode, corner)
        diffs = [hand - sign for hand, sign in zip(row["handoff"], row["signoff"])]
        row["diff"] = diffs
        misses = [f"{side} differs by {diff:+.3f} ps" for side, diff in zip(("setup", "hold"), diffs)
                  if abs(diff) > TOLERANCE]
        row["miss"] = ", ".join(misses)
    except Miss as miss:
        row["miss"] = str(miss)
    row["seconds"] = time.monotonic() - start
    return row


def count(cases):
    return f"{cases} case" if cases == 1 else f"{cases} cases"


def cell(row, key, index):
    return f"{round(row[key][index], 3) + 0.0:.3f}" if key in row else "-"


def main():
    parser = argparse.ArgumentParser(description="Times the hand-off views of each level, mode and corner with a plain "
                                     "timer and compares the worst slacks with sign-off's.")
    parser.add_argument("--views", required=True, help="hand-off folder with a subfolder for each level")
    parser.add_argument("--signoff", required=True, help="sign-off's results, with LEVEL/timing/MODE/CORNER")
    parser.add_argument("--logs", required=True, help="folder for the timer's logs")
    parser.add_argument("--sta", default="sta", help="timer command")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timer run")
    parser.add_argument("--only", help="one case as LEVEL:MODE:CORNER")
    parser.add_argument("--sdc", help="SDC to use in place of the hand-off's, with --only")
    parser.add_argument("--name", action="append", default=[], help="LEVEL=NAME: sign-off's folder of a level, "
                        "where its configuration has another name")
    args = parser.parse_args()

    args.names = {}
    for pair in args.name:
        level, _, name = pair.partition("=")
        if level not in LEVELS or not name:
            parser.error(f"--name takes LEVEL=NAME with a level of {', '.join(LEVELS)}")
        args.names[level] = name

    cases = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    if args.only:
        cases = [tuple(args.only.split(":"))]
        if len(cases[0]) != 3:
            parser.error("--only takes LEVEL:MODE:CORNER")
    elif args.sdc:
        parser.error("--sdc needs --only")
    args.views = os.path.abspath(args.views)
    if args.sdc:
        args.sdc = os.path.abspath(args.sdc)
    os.makedirs(args.logs, exist_ok=True)

    print(f"hand-off timing of {count(len(cases))} from {args.views}, tolerance {TOLERANCE} ps")
    rows = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for future in concurrent.futures.as_completed([pool.submit(run_case, args, case) for case in cases]):
            row = future.result()
            rows[row["case"]] = row
            outcome = f"FAIL {row['miss']}" if row["miss"] else "done"
            print(f"[{' '.join(row['case'])}] {outcome} in {row['seconds']:.0f} s", flush=True)

    print()
    print("| level | mode | corner | setup hand-off | setup sign-off | diff | hold hand-off | hold sign-off | diff |")
    print("|---|---|---|---:|---:|---:|---:|---:|---:|")
    for case in cases:
        row = rows[case]
        print(f"| {' | '.join(case)} | {cell(row, 'handoff', 0)} | {cell(row, 'signoff', 0)} | {cell(row, 'diff', 0)} "
              f"| {cell(row, 'handoff', 1)} | {cell(row, 'signoff', 1)} | {cell(row, 'diff', 1)} |")
    print("slacks in ps")
    print()

    failed = [row for row in rows.values() if row["miss"]]
    for row in failed:
        print(f"FAIL hand-off timing: {' '.join(row['case'])}: {row['miss']}")
    if failed:
        return 1
    largest = max(abs(diff) for row in rows.values() for diff in row["diff"])
    print(f"PASS hand-off timing: {count(len(rows))} within {TOLERANCE} ps of sign-off, largest difference {largest:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
