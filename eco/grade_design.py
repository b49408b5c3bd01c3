#!/usr/bin/env python3
# Design description of a speed grade

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--clock", action="append", default=[], help="PORT=NS, the clock's period and target")
parser.add_argument("--sdc", action="append", default=[], help="constraints of the grade")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Set the grade's periods
periods = dict(item.split("=", 1) for item in args.clock)
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = float(periods.pop(clock["port"]))
        clock["target_ns"] = clock["period_ns"]
if periods:
    raise SystemExit("no clock port %s in %s" % (", ".join(periods), args.design))

# Name the grade's constraints
if args.sdc:
    design["flow"]["sdc"] = args.sdc

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=4)
    handle.write("\n")
print("wrote %s" % args.out)
