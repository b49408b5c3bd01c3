# Verdict of an equivalence run

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--label", required=True)
parser.add_argument("--status", type=int, required=True)
parser.add_argument("--expect", default="EQUIVALENT")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    golden, netlist = (design["compare_points"] for design in report["designs"])
    resources = report["resources"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"[equiv] {args.label}: no readable report ({error}), exit {args.status}")
    sys.exit(1)

# Undecided points are named only in the reason of an inconclusive run
open_points = golden["open"] + netlist["open"]
undecided = re.search(r"(\d+) compare points are not decided", report.get("why", ""))
if undecided:
    open_points += int(undecided.group(1))

print(f"[equiv] {args.label}: {verdict} (exit {args.status}), compare points {golden['collected']} of the RTL "
      f"and {netlist['collected']} of the netlist, {report['counted']['box_pins_compared']} box pins, "
      f"{open_points} open, {resources['wall_s']:.0f} s, peak {resources['peak_rss_mb']} MB")
for line in report.get("assumes", []):
    print(f"[equiv]   assumes {line}")
if verdict != "EQUIVALENT" and report.get("why"):
    print(f"[equiv]   {report['why']}")

expected_status = {"EQUIVALENT": 0, "NOT-EQUIVALENT": 1}[args.expect]
sys.exit(0 if verdict == args.expect and args.status == expected_status and not open_points else 1)
