#!/usr/bin/env python3
# Congestion map

import argparse
import csv
import gzip
import struct
import sys
import zlib

import numpy as np

GLYPHS = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    " ": ["00000"] * 7,
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "+": ["00000", "00100", "00100", "11111", "00100", "00100", "00000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "/": ["00001", "00001", "00010", "00100", "01000", "10000", "10000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "[": ["01110", "01000", "01000", "01000", "01000", "01000", "01110"],
    "]": ["01110", "00010", "00010", "00010", "00010", "00010", "01110"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
}

# Viridis, sampled at 0, 0.25, 0.5, 0.75 and 1
RAMP = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)
OVERFLOW = (228, 26, 28)
EMPTY = (205, 205, 205)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
SRAM_LINE = (255, 255, 255)
CUT_LINE = (255, 140, 0)
OUTLINE_KINDS = {"die", "band", "tile", "sram", "cut"}
RING_LIMIT = 100


def fail(message):
    print(f"route_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_gcells(path):
    opener = gzip.open if path.endswith(".gz") else open
    rows = []
    try:
        with opener(path, "rt", newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["x_um", "y_um", "layer", "capacity", "usage"]:
                fail(f"{path}: header {header} is not x_um,y_um,layer,capacity,usage")
            for number, fields in enumerate(reader, start=2):
                if len(fields) != 5:
                    fail(f"{path}: line {number} has {len(fields)} fields")
                try:
                    rows.append((float(fields[0]), float(fields[1]), fields[2], int(fields[3]), int(fields[4])))
                except ValueError:
                    fail(f"{path}: line {number} is not understood: {','.join(fields)}")
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows:
        fail(f"{path}: no gcells")
    return rows


def read_outlines(path):
    outlines = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["kind", "name", "x0_um", "y0_um", "x1_um", "y1_um"]:
                fail(f"{path}: header {header} is not kind,name,x0_um,y0_um,x1_um,y1_um")
            for number, fields in enumerate(reader, start=2):
                if len(fields) != 6 or fields[0] not in OUTLINE_KINDS:
                    fail(f"{path}: line {number} is not understood: {','.join(fields)}")
                try:
                    outlines.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
                except ValueError:
                    fail(f"{path}: line {number} is not understood: {','.join(fields)}")
    except OSError as error:
        fail(f"{path}: {error}")
    if sum(1 for outline in outlines if outline[0] == "die") != 1:
        fail(f"{path}: needs exactly one die outline")
    return outlines


def grid_step(values):
    steps = np.diff(np.unique(np.round(values, 3)))
    if not len(steps):
        fail("the gcells form no grid")
    return float(steps.min())


def colour(ratio):
    position = np.clip(ratio, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(np.floor(position).astype(int), len(RAMP) - 2)
    share = (position - low)[..., None]
    return (RAMP[low] * (1 - share) + RAMP[low + 1] * share).astype(np.uint8)


def draw_text(image, text, x, y, scale, ink):
    for char in text.upper():
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    if 0 <= top and top + scale <= image.shape[0] and 0 <= left and left + scale <= image.shape[1]:
                        image[top:top + scale, left:left + scale] = ink
        x += 6 * scale


def text_width(text, scale):
    return len(text) * 6 * scale - scale


def draw_box(image, left, top, right, bottom, ink, width=1):
    height, span = image.shape[:2]
    left, right = max(left, 0), min(right, span - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    if right < left or bottom < top:
        return
    image[top:top + width, left:right + 1] = ink
    image[bottom - width + 1:bottom + 1, left:right + 1] = ink
    image[top:bottom + 1, left:left + width] = ink
    image[top:bottom + 1, right - width + 1:right + 1] = ink


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the global-route congestion of each gcell as a PNG.")
    parser.add_argument("--gcells", required=True, help="route_gcells.csv or .csv.gz of the routing demand report")
    parser.add_argument("--outlines", required=True, help="route_outlines.csv of the same report")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default="", help="title line")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    # Read the report
    rows = read_gcells(args.gcells)
    outlines = read_outlines(args.outlines)
    print(f"route_map: {len(rows)} gcell layers, {len(outlines)} outlines")

    # Sum the layers of each gcell
    xs = np.array([row[0] for row in rows])
    ys = np.array([row[1] for row in rows])
    step_x = grid_step(xs)
    step_y = grid_step(ys)
    die = next(outline for outline in outlines if outline[0] == "die")
    die_x0, die_y0, die_x1, die_y1 = die[2:]
    columns = max(1, int((die_x1 - die_x0) / step_x + 1e-6))
    rows_count = max(1, int((die_y1 - die_y0) / step_y + 1e-6))
    column = np.minimum(np.round((xs - die_x0) / step_x).astype(int), columns - 1)
    row = np.minimum(np.round((ys - die_y0) / step_y).astype(int), rows_count - 1)
    capacity = np.zeros((rows_count, columns))
    usage = np.zeros((rows_count, columns))
    overflow = np.zeros((rows_count, columns), dtype=bool)
    layer_capacity = np.array([item[3] for item in rows])
    layer_usage = np.array([item[4] for item in rows])
    np.add.at(capacity, (row, column), layer_capacity)
    np.add.at(usage, (row, column), layer_usage)
    np.logical_or.at(overflow, (row, column), layer_usage > layer_capacity)
    ratio = np.divide(usage, capacity, out=np.zeros_like(usage), where=capacity > 0)
    print(f"route_map: {columns} x {rows_count} gcells of {step_x:.3f} x {step_y:.3f} um, "
          f"{int(overflow.sum())} with overflow, highest usage {ratio.max():.0%}")

    # Lay out the picture
    margin_left, margin_right, margin_top = 70, 20, 50
    map_width = args.width - margin_left - margin_right
    scale = map_width / columns
    map_height = int(round(rows_count * scale))
    legend_top = margin_top + map_height + 40
    width = margin_left + map_width + margin_right
    height = legend_top + 70
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)

    # Paint the gcells, north up
    cells = colour(ratio)
    cells[capacity == 0] = EMPTY
    cells[overflow] = OVERFLOW
    pixel_rows = np.minimum((np.arange(map_height) / scale).astype(int), rows_count - 1)
    pixel_columns = np.minimum((np.arange(map_width) / scale).astype(int), columns - 1)
    cells = cells[::-1][pixel_rows][:, pixel_columns]
    image[margin_top:margin_top + map_height, margin_left:margin_left + map_width] = cells

    def to_pixel(x, y):
        return (margin_left + int(round((x - die_x0) / step_x * scale)),
                margin_top + map_height - 1 - int(round((y - die_y0) / step_y * scale)))

    # Draw the tiles, SRAMs and cuts
    for kind, name, x0, y0, x1, y1 in outlines:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        if kind == "tile":
            draw_box(image, left, top, right, bottom, INK, 2)
            draw_text(image, name, (left + right - text_width(name, 2)) // 2, (top + bottom) // 2 - 7, 2, INK)
        elif kind == "sram":
            draw_box(image, left, top, right, bottom, SRAM_LINE, 2)
            label_scale = 2 if text_width(name, 2) < right - left - 4 else 1
            if text_width(name, label_scale) < right - left - 2:
                draw_text(image, name, (left + right - text_width(name, label_scale)) // 2, top + 5, label_scale,
                          SRAM_LINE)
        elif kind == "cut":
            for pixel in range(top, bottom + 1):
                if (pixel - top) // 6 % 2 == 0:
                    image[pixel, left - 1:left + 2] = CUT_LINE
            draw_text(image, name, left + 5, top - 22 if top > margin_top + 30 else top + 4, 1, CUT_LINE)
        elif kind == "die":
            draw_box(image, left - 1, top - 1, right + 1, bottom + 1, INK, 1)

    # Ring each gcell that overflows, so that single ones show, unless rings would hide the map
    marked = np.nonzero(overflow) if overflow.sum() <= RING_LIMIT else ((), ())
    for row_index, column_index in zip(*marked):
        x = margin_left + int((column_index + 0.5) * scale)
        y = margin_top + int((rows_count - row_index - 0.5) * scale)
        draw_box(image, x - 6, y - 6, x + 6, y + 6, OVERFLOW, 2)

    # Mark the axes in um
    for value in np.arange(0.0, die_x1 + 1e-6, 50.0):
        x, _ = to_pixel(value, die_y0)
        image[margin_top + map_height + 1:margin_top + map_height + 7, x] = INK
        label = f"{value:.0f}"
        draw_text(image, label, x - text_width(label, 2) // 2, margin_top + map_height + 10, 2, INK)
    for value in np.arange(0.0, die_y1 + 1e-6, 20.0):
        _, y = to_pixel(die_x0, value)
        image[y, margin_left - 7:margin_left - 1] = INK
        label = f"{value:.0f}"
        draw_text(image, label, margin_left - 10 - text_width(label, 2), y - 7, 2, INK)

    # Write the title and the legend
    title = args.title or args.gcells
    draw_text(image, f"{title}: usage / capacity of each gcell, all routing layers, axes in um", margin_left, 15, 2, INK)
    bar_left, bar_width = margin_left, 400
    ramp = colour(np.linspace(0.0, 1.0, bar_width))
    image[legend_top:legend_top + 20, bar_left:bar_left + bar_width] = ramp[None, :, :]
    draw_box(image, bar_left - 1, legend_top - 1, bar_left + bar_width, legend_top + 20, INK, 1)
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        x = bar_left + int(share * (bar_width - 1))
        label = f"{share:.0%}"
        image[legend_top + 21:legend_top + 26, x] = INK
        draw_text(image, label, x - text_width(label, 2) // 2, legend_top + 30, 2, INK)
    left = bar_left + bar_width + 60
    legend = ((OVERFLOW, f"overflow ({int(overflow.sum())} gcells)"), (EMPTY, "no capacity"), (SRAM_LINE, "SRAM"),
              (CUT_LINE, "densest cut"))
    for swatch, label in legend:
        image[legend_top:legend_top + 20, left:left + 20] = swatch
        draw_box(image, left - 1, legend_top - 1, left + 20, legend_top + 20, INK, 1)
        draw_text(image, label, left + 30, legend_top + 3, 2, INK)
        left += 30 + text_width(label, 2) + 40

    write_png(args.out, image)
    print(f"route_map: wrote {args.out}, {width} x {height} px")


if __name__ == "__main__":
    main()
