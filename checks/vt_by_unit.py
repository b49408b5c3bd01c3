#!/usr/bin/env python3
# Threshold flavours of a netlist's cells by unit
#
# Synthesis flattens the logic, so only registers keep their unit's name. A gate counts for the unit whose
# registers it feeds, and for the first such unit by name where it feeds several.

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
BOUNDARY = ("DFF", "SDF", "ICG", "DHL", "DLL")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--unit", action="append", default=[], help="instance name prefix of a unit, longest first wins")
args = parser.parse_args()
units = sorted(args.unit, key=len, reverse=True)

# Read the cells with their pins
cells = {}
with open(args.netlist) as handle:
    text = handle.read()
for statement in text.split(";"):
    match = INSTANCE.match(statement.strip().replace("\n", " "))
    if not match or not FLAVOUR.search(match.group(1)) or match.group(1).startswith(SKIPPED):
        continue
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    cells[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
if not cells:
    sys.exit("vt_by_unit: no cell found in %s" % args.netlist)

# Find each net's driver
driver = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = name


def unit_of(name):
    return next((prefix for prefix in units if name.startswith(prefix + ".")), "other")


# Walk back from each register's inputs through the gates that feed it
owner = {}
for name in sorted(cells):
    master, pins = cells[name]
    if not master.startswith(BOUNDARY):
        continue
    unit = unit_of(name)
    owner.setdefault(name, unit)
    stack = [net for pin, net in pins.items() if pin not in OUTPUTS and pin != "CLK"]
    while stack:
        source = driver.get(stack.pop())
        if source is None or source in owner:
            continue
        source_master, source_pins = cells[source]
        if source_master.startswith(BOUNDARY):
            continue
        owner[source] = unit
        stack.extend(net for pin, net in source_pins.items() if pin not in OUTPUTS)

# Count by unit and flavour
counts = defaultdict(lambda: {"R": 0, "L": 0, "SL": 0})
for name, (master, pins) in cells.items():
    counts[owner.get(name, unit_of(name))][FLAVOUR.search(master).group(1)] += 1

print("%-32s %7s %7s %7s %7s %7s" % ("unit", "cells", "RVT", "LVT", "SLVT", "SLVT %"))
total = {"R": 0, "L": 0, "SL": 0}
for unit in units + ["other"]:
    row = counts.get(unit, {"R": 0, "L": 0, "SL": 0})
    number = sum(row.values())
    for flavour in total:
        total[flavour] += row[flavour]
    share = 100.0 * row["SL"] / number if number else 0.0
    print("%-32s %7d %7d %7d %7d %6.1f%%" % (unit, number, row["R"], row["L"], row["SL"], share))
number = sum(total.values())
print("%-32s %7d %7d %7d %7d %6.1f%%" % ("all", number, total["R"], total["L"], total["SL"], 100.0 * total["SL"] / number))
