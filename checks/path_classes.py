#!/usr/bin/env python3
"""Path class table"""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["class", "check", "slack_ps", "failing", "worst_start", "worst_end", "crpr_ps"]


def fail(message):
    print(f"FAIL path class table: {message}")
    sys.exit(1)


def read_run(folder):
    """Return {class: (setup, setup failing, hold, hold failing)} from a run's SS.tsv and FF.tsv."""
    rows = {}
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        path = Path(folder) / f"{corner}.tsv"
        if not path.is_file():
            fail(f"{path} is missing")
        with path.open(newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != COLUMNS:
                fail(f"{path} has no header {COLUMNS}")
            for line, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS) or row[1] != check:
                    fail(f"{path}:{line} can't be read: {row}")
                name, _, slack, failing = row[:4]
                if slack != "no path":
                    try:
                        float(slack)
                        int(failing)
                    except ValueError:
                        fail(f"{path}:{line} has slack '{slack}' and failing '{failing}'")
                rows.setdefault(name, {})[check] = (slack, failing)
    if not rows:
        fail(f"{folder} holds no class")
    return rows


def cell(entry):
    if entry is None:
        return "-"
    slack, failing = entry
    return "no path" if slack == "no path" else f"{slack} ({failing})"


def main():
    parser = argparse.ArgumentParser(description="Print path classes of one or more runs side by side.")
    parser.add_argument("runs", nargs="+", help="folders holding SS.tsv and FF.tsv")
    arguments = parser.parse_args()

    runs = [(folder, read_run(folder)) for folder in arguments.runs]
    names = []
    for _, rows in runs:
        names += [name for name in rows if name not in names]

    # Print setup and hold of each run, with the failing ends in parentheses
    heading = ["class"]
    for folder, _ in runs:
        label = Path(folder).parent.name + "/" + Path(folder).name
        heading += [f"{label} setup SS", f"{label} hold FF"]
    table = [heading]
    for name in names:
        line = [name]
        for _, rows in runs:
            entry = rows.get(name, {})
            line += [cell(entry.get("setup")), cell(entry.get("hold"))]
        table.append(line)
    widths = [max(len(line[column]) for line in table) for column in range(len(heading))]
    for line in table:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print("slack in ps, failing ends in parentheses")


if __name__ == "__main__":
    main()
