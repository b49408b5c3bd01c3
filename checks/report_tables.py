#!/usr/bin/env python3
"""Tables of the settling, flat class, budget reference and control reports"""

import argparse
import csv
import sys
from pathlib import Path

SETTLING = ["class", "check", "slack_ps", "failing", "worst_start", "worst_end", "crpr_ps", "clock", "period_ps",
            "from_clock", "signoff_slack_ps"]
FLAT = ["class", "check", "slack_ps", "worst_start", "worst_end"]
REFERENCES = ["level", "corner", "clock", "eco_reference", "eco_latency_ps", "signoff_reference", "signoff_latency_ps",
              "difference_ps", "signoff_mean_ps"]
CONTROL = ["class", "check", "slack_ps", "failing", "worst_start", "worst_end", "crpr_ps", "target_ps", "over_target_ps",
           "signoff_slack_ps"]


def fail(message):
    print(f"FAIL report table: {message}")
    sys.exit(1)


def read(path, columns, numbers):
    """Return the rows of a TSV as dicts, after checking its header and the named number columns."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != columns:
            fail(f"{path} has no header {columns}")
        rows = []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                fail(f"{path}:{line} can't be read: {row}")
            entry = dict(zip(columns, row))
            for name in numbers:
                try:
                    float(entry[name])
                except ValueError:
                    fail(f"{path}:{line} has {name} '{entry[name]}'")
            rows.append(entry)
    if not rows:
        fail(f"{path} holds no row")
    return rows


def write(path, columns, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([row[name] for name in columns])


def show(table):
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    for line in table:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())


def settling(arguments):
    rows = read(arguments.files[0], SETTLING, ["slack_ps", "period_ps", "signoff_slack_ps"])
    table = [["synchronizer", "crossing", "period", "settling slack", "sign-off", "second stage"]]
    for row in rows:
        table.append([row["class"], f"{row['from_clock']} to {row['clock']}", row["period_ps"], row["slack_ps"],
                      row["signoff_slack_ps"], row["worst_end"]])
    show(table)
    print("times in ps at SS; the settling slack is the setup slack from the first stage to the second")


def flat(arguments):
    corners = {}
    names = []
    for path in arguments.files:
        corner = Path(path).stem
        for row in read(path, FLAT, []):
            if row["slack_ps"] != "no path":
                try:
                    float(row["slack_ps"])
                except ValueError:
                    fail(f"{path} has slack '{row['slack_ps']}' in {row['class']}")
            corners.setdefault(corner, {})[(row["class"], row["check"])] = row
            if row["class"] not in names:
                names.append(row["class"])
    heading = ["class"] + [f"{check} {corner}" for corner in corners for check in ("setup", "hold")]
    table = [heading]
    for name in names:
        line = [name]
        for rows in corners.values():
            for check in ("setup", "hold"):
                line.append(rows[(name, check)]["slack_ps"] if (name, check) in rows else "-")
        table.append(line)
    show(table)
    worst = {}
    for corner, rows in corners.items():
        for (name, check), row in rows.items():
            if check == "hold" and row["slack_ps"] != "no path":
                if corner not in worst or float(row["slack_ps"]) < float(worst[corner]["slack_ps"]):
                    worst[corner] = row
    for corner, row in worst.items():
        print(f"worst hold at {corner}: {row['slack_ps']} ps in {row['class']}, {row['worst_start']} -> {row['worst_end']}")


def references(arguments):
    rows = []
    for path in arguments.files:
        rows += read(path, REFERENCES, ["eco_latency_ps", "signoff_latency_ps", "difference_ps", "signoff_mean_ps"])
    if arguments.out:
        write(arguments.out, REFERENCES, rows)
    table = [["level", "clock", "corner", "ECO reference", "latency", "sign-off reference", "latency", "difference",
              "mean"]]
    for row in sorted(rows, key=lambda row: (row["level"] != "tile", row["clock"], row["corner"] != "SS")):
        table.append([row["level"], row["clock"], row["corner"], row["eco_reference"], row["eco_latency_ps"],
                      row["signoff_reference"], row["signoff_latency_ps"], row["difference_ps"],
                      row["signoff_mean_ps"]])
    show(table)
    print("clock latencies in ps in sign-off's timing; difference is the ECO's reference less sign-off's")


def control(arguments):
    rows = []
    for path in arguments.files:
        level = Path(path).stem
        for row in read(path, CONTROL, ["slack_ps", "failing", "target_ps", "over_target_ps", "signoff_slack_ps"]):
            row["level"] = level
            rows.append(row)
    if arguments.out:
        write(arguments.out, ["level"] + CONTROL, rows)
    table = [["level", "class", "reserve", "sign-off", "target", "over target", "failing", "worst path"]]
    for row in rows:
        table.append([row["level"], row["class"], row["slack_ps"], row["signoff_slack_ps"], row["target_ps"],
                      row["over_target_ps"], row["failing"], f"{row['worst_start']} -> {row['worst_end']}"])
    show(table)
    short = [f"{row['level']} {row['class']}" for row in rows if float(row["over_target_ps"]) < 0]
    print("setup slack in ps at SS; short of the target: " + (", ".join(short) if short else "none"))


def main():
    parser = argparse.ArgumentParser(description="Print the table of one report from its TSV files.")
    parser.add_argument("report", choices=["settling", "flat", "references", "control"])
    parser.add_argument("files", nargs="+", help="TSV files of the report")
    parser.add_argument("--out", help="TSV that gathers the rows of all files")
    arguments = parser.parse_args()
    {"settling": settling, "flat": flat, "references": references, "control": control}[arguments.report](arguments)


if __name__ == "__main__":
    main()
