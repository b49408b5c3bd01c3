#!/usr/bin/env python3
# Fan-in cones of changed registers, from a synthesized netlist

import argparse
import fnmatch
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist of the changed RTL")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
parser.add_argument("--register", action="append", required=True, help="register name pattern, without the synthesis suffix")
parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
parser.add_argument("--out", required=True, help="plan as JSON")
parser.add_argument("--tcl", help="the same plan as a Tcl dict, for the layout tool")
args = parser.parse_args()


# Pin directions and clock pins of the cells
def read_lef(path, directions, clocked):
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and words[1].rstrip(";") == "CLOCK" and macro:
                clocked.add(macro)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


directions = {}
clocked = set()
for path in args.lef:
    read_lef(path, directions, clocked)


def is_sequential(master):
    return master not in directions or master in clocked or re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", master)


# Instances and their connections
def unescape(name):
    return name[1:] if name.startswith("\\") else name


instances = {}
text = open(args.netlist).read()
module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit("cone_patch: no module in %s" % args.netlist)
body = module.group(3)
ports = {}
for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\])?\s*([^;]+);", body, re.M):
    for name in names.split(","):
        ports[unescape(name.strip())] = kind

instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
for master, name, pins in instance_pattern.findall(body):
    if master in ("input", "output", "inout", "wire", "reg", "assign", "module"):
        continue
    connections = {}
    for pin, net in pin_pattern.findall(pins):
        net = net.strip()
        if net:
            connections[pin] = unescape(net)
    instances[unescape(name)] = (master, connections)
print("read %d instances and %d ports of %s" % (len(instances), len(ports), module.group(1)))

# Drivers of every net
drivers = {}
for name, (master, connections) in instances.items():
    for pin, net in connections.items():
        if directions.get(master, {}).get(pin) == "OUTPUT" or (master not in directions and pin not in ("CLK", "clk")):
            pass
        if directions.get(master, {}).get(pin) == "OUTPUT":
            drivers[net] = (name, pin)


def port_bit(net):
    base = net.split("[")[0]
    return base in ports and ports[base] == "input"


# Registers whose next state changed
def plain(name):
    return name.split("$")[0]


targets = sorted(name for name, (master, _) in instances.items()
                 if is_sequential(master) and master in directions and any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in args.register))
for pattern in args.register:
    if not any(fnmatch.fnmatchcase(plain(name), pattern) for name in targets):
        sys.exit("cone_patch: no register matches %s" % pattern)
print("%d registers: %s ... %s" % (len(targets), plain(targets[0]), plain(targets[-1])))

# Walk back from each D pin to registers, macros and ports
cone = set()
leaves = {}
work = []
for register in targets:
    work.append(instances[register][1]["D"])
seen = set()
while work:
    net = work.pop()
    if net in seen:
        continue
    seen.add(net)
    if net in drivers:
        inst, pin = drivers[net]
        master, connections = instances[inst]
        if is_sequential(master):
            leaves[net] = {"instance": plain(inst), "pin": pin}
            continue
        cone.add(inst)
        for in_pin, in_net in connections.items():
            if directions[master].get(in_pin) == "INPUT":
                work.append(in_net)
    elif port_bit(net):
        leaves[net] = {"port": net}
    else:
        sys.exit("cone_patch: net %s has no driver" % net)

# Name the new cells and nets
cells = []
net_names = {}
for net in sorted(seen):
    if net not in leaves:
        net_names[net] = "%snet%d" % (args.prefix, len(net_names))
for index, inst in enumerate(sorted(cone)):
    master, connections = instances[inst]
    pins = {}
    for pin, net in connections.items():
        if net in leaves:
            pins[pin] = {"leaf": leaves[net]}
        elif net in net_names:
            pins[pin] = {"net": net_names[net]}
        else:
            sys.exit("cone_patch: %s/%s drives %s outside the cone" % (inst, pin, net))
    cells.append({"name": "%scell%d" % (args.prefix, index), "master": master, "synth_name": inst, "pins": pins})

plan = {
    "registers": [{"name": plain(register), "pin": "D", "net": net_names[instances[register][1]["D"]]
                   if instances[register][1]["D"] in net_names else None, "leaf": leaves.get(instances[register][1]["D"])}
                  for register in targets],
    "cells": cells,
    "nets": sorted(net_names.values()),
    "leaves": [json.loads(text) for text in sorted({json.dumps(leaf, sort_keys=True) for leaf in leaves.values()})],
}
masters = {}
for cell in cells:
    masters[cell["master"]] = masters.get(cell["master"], 0) + 1
with open(args.out, "w") as handle:
    json.dump(plan, handle, indent=1)


# Tcl dict of the plan: lists and dicts of names without braces
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (tcl(key), tcl(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = "" if value is None else str(value)
    if "{" in text or "}" in text:
        sys.exit("cone_patch: brace in name %s" % text)
    return "{%s}" % text


if args.tcl:
    with open(args.tcl, "w") as handle:
        handle.write("# generated by eco/cone_patch.py from %s\n" % args.netlist)
        handle.write("set plan %s\n" % tcl(plan))
print("cone: %d cells, %d internal nets, %d leaf nets" % (len(cells), len(net_names), len(leaves)))
for master in sorted(masters):
    print("  %-28s %d" % (master, masters[master]))
print("wrote %s" % args.out)
