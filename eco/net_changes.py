#!/usr/bin/env python3
# Nets whose pins or wires differ between two DEF files

import argparse
import re


def nets(path):
    found = {}
    with open(path) as handle:
        inside = False
        name = None
        lines = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lines = [stripped]
            else:
                lines.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(lines)
                pins = " ".join(sorted(re.findall(r"\( \S+ \S+ \)", text.split("+")[0])))
                wires = text[len(text.split("+")[0]):]
                found[name] = (pins, wires)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--list", help="write the names of changed nets here")
args = parser.parse_args()

start = nets(args.start)
final = nets(args.final)
new = sorted(set(final) - set(start))
gone = sorted(set(start) - set(final))
pins = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
wires = sorted(name for name in set(start) & set(final) if start[name][0] == final[name][0] and start[name][1] != final[name][1])
print("nets: %d new, %d gone, %d with other pins, %d with the same pins and other wires" % (len(new), len(gone), len(pins), len(wires)))
if args.list:
    with open(args.list, "w") as handle:
        for kind, names in (("new", new), ("gone", gone), ("pins", pins), ("wires", wires)):
            for name in names:
                handle.write("%s %s\n" % (kind, name))
