#!/usr/bin/env python3
# Placement map

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_map import draw_box, draw_text, text_width, write_png  # noqa: E402

COLOURS = [(230, 60, 60), (250, 160, 40), (60, 200, 230), (240, 230, 70), (170, 110, 240), (90, 220, 120)]


def fail(message):
    print(f"placement_map: {message}")
    sys.exit(1)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF, some groups in colour")
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--group", action="append", default=[], help="LABEL=REGEX of instance names")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    options = parser.parse_args()

    sizes = macro_sizes(options.lef)
    groups = []
    for index, item in enumerate(options.group):
        label, _, pattern = item.partition("=")
        groups.append((label, re.compile(pattern), COLOURS[index % len(COLOURS)], [0]))

    # Read the die, macros and cell origins
    die = None
    scale = None
    macros = []
    cells = []
    inside = False
    for line in open(options.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[2:4]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x, y = int(match.group(3)), int(match.group(4))
            if master in sizes:
                macros.append((name, master, x, y))
            elif not master.startswith(("FILLER", "TAP", "DECAP")):
                cells.append((name, x, y))
    if die is None or scale is None or not cells:
        fail(f"no die, units or placed cells in {options.def_path}")
    print(f"placement_map: {len(cells)} cells and {len(macros)} macros in {options.def_path}")

    # Draw
    pixel = die[0] / scale / (options.width - 60)
    plot_height = int(die[1] / scale / pixel)
    header = 40
    legend = 40
    image = np.full((header + plot_height + legend + 20, options.width, 3), 24, dtype=np.uint8)
    origin_x, origin_y = 30, header + plot_height

    def at(x, y):
        return origin_x + int(x / scale / pixel), origin_y - int(y / scale / pixel)

    for name, master, x, y in macros:
        width, height = sizes[master]
        left, bottom = at(x, y)
        right, top = at(x + width * scale, y + height * scale)
        image[top:bottom, left:right] = (70, 70, 70)
        draw_box(image, left, top, right, bottom, (150, 150, 150))
    for name, x, y in cells:
        column, row = at(x, y)
        colour = (120, 120, 120)
        for label, pattern, ink, count in groups:
            if pattern.match(name):
                colour = ink
                count[0] += 1
                break
        image[max(row - 1, 0):row + 1, column:column + 2] = colour
    draw_box(image, origin_x, header, origin_x + int(die[0] / scale / pixel), origin_y, (200, 200, 200))
    draw_text(image, options.title, 30, 12, 2, (230, 230, 230))
    x = 30
    for label, pattern, ink, count in groups:
        image[origin_y + 18:origin_y + 30, x:x + 12] = ink
        text = f"{label} ({count[0]})"
        draw_text(image, text, x + 18, origin_y + 18, 2, (230, 230, 230))
        x += text_width(text, 2) + 50
        print(f"placement_map: {label}: {count[0]} cells")
    write_png(options.out, image)
    print(f"placement_map: wrote {options.out}")


if __name__ == "__main__":
    main()
