#!/usr/bin/env python3
# Footprint of a LEF macro: its size and its pins with their shapes

import argparse
import sys


def footprint(path):
    size = None
    pins = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = []
            elif pin is not None:
                if words[:2] == ["END", pin]:
                    pin = None
                else:
                    pins[pin].append(" ".join(words))
    if size is None or not pins:
        sys.exit("lef_footprint: no SIZE or no PIN in %s" % path)
    return size, pins


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--against", required=True, help="the earlier release's LEF")
args = parser.parse_args()

size, pins = footprint(args.lef)
old_size, old_pins = footprint(args.against)
print("footprint of %s against %s" % (args.lef, args.against))
print("size %s: %s" % (size, "same" if size == old_size else "differs from %s" % old_size))
moved = sorted(name for name in set(pins) | set(old_pins) if pins.get(name) != old_pins.get(name))
print("pins %d: %s" % (len(pins), "same" if not moved else "%d differ, first %s" % (len(moved), ", ".join(moved[:5]))))
if size != old_size or moved:
    sys.exit("FAIL footprint: %s differs from %s" % (args.lef, args.against))
print("PASS footprint: size and pins equal")
