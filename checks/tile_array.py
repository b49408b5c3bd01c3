#!/usr/bin/env python3
"""Tile row, chain pins and chain wires of the top"""

import argparse
import re
import sys

CHANNEL_LIMIT = 8.0
WIRE_MARGIN = 2.0
FLIPS = {"N": (1, 1), "FS": (1, -1), "S": (-1, -1), "FN": (-1, 1)}


class Miss(Exception):
    pass


def read_tile_lef(path, name):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO\s+{re.escape(name)}\b(.*?)^END\s+{re.escape(name)}\b", text, re.S | re.M)
    if not macro:
        raise Miss(f"{path} has no macro {name}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise Miss(f"{path}: {name} has no SIZE")
    pins = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        if not pin.startswith(("chain_in_", "chain_out_")):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if not shape:
            raise Miss(f"{path}: pin {pin} has no RECT")
        layer, *box = shape.groups()
        pins[pin] = (layer, [float(value) for value in box])
    if not pins:
        raise Miss(f"{path}: {name} has no chain pins")
    return float(size.group(1)), float(size.group(2)), pins


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        raise Miss(f"{path}: no UNITS, COMPONENTS or NETS section")
    placed = {}
    for name, master, x, y, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", components.group(1), re.M):
        placed[name] = (master, int(x), int(y), orientation)
    return float(units.group(1)), placed, [entry for entry in nets.group(1).split(";") if entry.strip()]


def wiring(entry, scale):
    """The wire segments and vias of one net's ROUTED statements."""
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return [], []
    segments, vias = [], []
    statements = re.split(r"\bNEW\b", re.split(r"\+\s*(?:SHIELD|FIXED|COVER|SOURCE|USE|WEIGHT|PROPERTY)\b", routing[1])[0])
    for statement in statements:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens.pop(0)
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "VIRTUAL"):
                index += tokens.index(")", index) - index + 1
                continue
            if token in ("TAPER", "MASK", "TAPERRULE", "STYLE"):
                index += 1 if token == "TAPER" else 2
                continue
            if token == "(":
                closing = tokens.index(")", index)
                values = tokens[index + 1:closing]
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                if previous is not None and (x, y) != previous:
                    segments.append((layer, previous, (x, y)))
                previous = (x, y)
                index = closing + 1
                continue
            vias.append(token)
            index += 1
    return segments, vias


def check(def_path, lef_path, tiles):
    failures = []
    scale, placed, nets = read_def(def_path)
    width, height, pins = read_tile_lef(lef_path, "westbury_tile")
    print(f"tile {width:g} x {height:g} um with {len(pins)} chain pins")

    # Find the tiles
    names = [f"u_tile{index}" for index in range(tiles)]
    found = sorted(name for name, (master, *_) in placed.items() if master == "westbury_tile")
    if found != sorted(names):
        raise Miss(f"the top places tiles {found}, not {names}")
    rows = {placed[name][2] for name in names}
    orientations = {placed[name][3] for name in names}
    if len(rows) != 1:
        failures.append(f"tiles at {len(rows)} heights")
    if len(orientations) != 1:
        failures.append(f"tiles in orientations {sorted(orientations)}")
    unknown = orientations - set(FLIPS)
    if unknown:
        raise Miss(f"tiles turned to {sorted(unknown)}, which this check does not place")
    print(f"tiles at y = {sorted(y / scale for y in rows)} um, orientations {sorted(orientations)}")

    # Measure the channels
    channels = []
    for left, right in zip(names, names[1:]):
        channel = (placed[right][1] - placed[left][1]) / scale - width
        channels.append(channel)
        print(f"channel {left} to {right}: {channel:.3f} um")
        if not 0 < channel <= CHANNEL_LIMIT:
            failures.append(f"channel {left} to {right} {channel:.3f} um")

    # Place every chain pin on the top
    def pin_box(tile, pin):
        _, x, y, orientation = placed[tile]
        flip_x, flip_y = FLIPS[orientation]
        layer, (x1, y1, x2, y2) = pins[pin]
        xs = [x / scale + (value if flip_x > 0 else width - value) for value in (x1, x2)]
        ys = [y / scale + (value if flip_y > 0 else height - value) for value in (y1, y2)]
        return layer, min(xs), min(ys), max(xs), max(ys)

    inputs = sorted(pin for pin in pins if pin.startswith("chain_in_"))
    for pin in inputs:
        partner = "chain_out_" + pin[len("chain_in_"):]
        if partner not in pins:
            failures.append(f"{pin} has no partner {partner}")
            continue
        if pins[pin][1][0] > 0.1 or pins[partner][1][2] < width - 0.1:
            failures.append(f"{pin} is not on the west edge or {partner} not on the east edge")
    bad_pairs = 0
    for left, right in zip(names, names[1:]):
        for pin in inputs:
            partner = "chain_out_" + pin[len("chain_in_"):]
            if partner not in pins:
                continue
            source = pin_box(left, partner)
            target = pin_box(right, pin)
            if source[0] != target[0] or abs((source[2] + source[4]) - (target[2] + target[4])) > 0.001:
                bad_pairs += 1
                if bad_pairs <= 10:
                    print(f"  {left}/{partner} on {source[0]} at y {(source[2] + source[4]) / 2:.3f} does not face "
                          f"{right}/{pin} on {target[0]} at y {(target[2] + target[4]) / 2:.3f}")
    if bad_pairs:
        failures.append(f"{bad_pairs} chain pin pairs do not face")
    print(f"{len(inputs) * (tiles - 1)} chain pin pairs checked, {bad_pairs} apart")

    # Follow every wire between neighbouring tiles
    chain_nets = {}
    for entry in nets:
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
        for instance, pin in connections:
            if instance in names and pin.startswith("chain_"):
                chain_nets.setdefault((instance, pin), (entry, connections))
    bent = 0
    longest = 0.0
    for index, (left, right) in enumerate(zip(names, names[1:])):
        limit = channels[index] + WIRE_MARGIN
        for pin in inputs:
            partner = "chain_out_" + pin[len("chain_in_"):]
            if (right, pin) not in chain_nets:
                failures.append(f"{right}/{pin} is on no net")
                continue
            entry, connections = chain_nets[(right, pin)]
            name = entry.split()[1]
            problems = []
            if sorted(connections) != sorted([(left, partner), (right, pin)]):
                problems.append(f"joins {' '.join('/'.join(item) for item in connections)}")
            segments, vias = wiring(entry, scale)
            layers = {layer for layer, *_ in segments}
            if vias:
                problems.append(f"vias {' '.join(vias)}")
            if not segments:
                problems.append("no wire")
            elif any(start[1] != end[1] for _, start, end in segments):
                problems.append("a bend")
            elif len(layers) != 1 or layers != {pins[pin][0]}:
                problems.append(f"layers {sorted(layers)}")
            else:
                xs = sorted(value for _, start, end in segments for value in (start[0], end[0]))
                span = xs[-1] - xs[0]
                if abs(span - sum(abs(end[0] - start[0]) for _, start, end in segments)) > 0.001:
                    problems.append("overlapping pieces")
                longest = max(longest, span)
                if span > limit:
                    problems.append(f"{span:.3f} um long, over {limit:.3f}")
            if problems:
                bent += 1
                if bent <= 10:
                    print(f"  net {name} ({left}/{partner} to {right}/{pin}): {', '.join(problems)}")
    if bent:
        failures.append(f"{bent} chain nets not straight and short")
    print(f"{len(inputs) * (tiles - 1)} chain nets followed, {bent} not straight, longest {longest:.3f} um")
    return failures, max(channels) if channels else 0.0, longest


def main():
    parser = argparse.ArgumentParser(description="Checks the tile row and the chain wiring in the top's DEF.")
    parser.add_argument("def_path", help="the top's final DEF")
    parser.add_argument("lef_path", help="the tile's LEF abstract")
    parser.add_argument("--tiles", type=int, default=8)
    options = parser.parse_args()
    try:
        failures, channel, longest = check(options.def_path, options.lef_path, options.tiles)
    except (Miss, OSError, ValueError, IndexError) as error:
        print(f"FAIL tile array: {error}")
        return 1
    figures = f"widest channel {channel:.3f} um, longest chain wire {longest:.3f} um"
    if failures:
        print(f"FAIL tile array: {'; '.join(failures)} ({figures})")
        return 1
    print(f"PASS tile array: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
