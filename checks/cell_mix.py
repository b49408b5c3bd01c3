#!/usr/bin/env python3
"""Threshold mix, hold buffers and tile utilization"""

import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 28.0
HOLD_LIMIT = 8.0
# The tile is sized to land at 60% of its core, within one point either way.
UTILIZATION_TARGET = 60.0
UTILIZATION_BAND = 1.0


class Miss(Exception):
    pass


def read_lef(path, masters):
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not kind or not size:
            raise Miss(f"{path}: macro {name} has no CLASS or SIZE")
        masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
    for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", body, re.M)
        if size:
            masters[f"site {name}"] = ("SITE", float(size.group(1)))


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Miss(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Miss(f"{path}: {len(components)} components read of {section.group(1)}")
    unplaced = [name for name, _, rest in components if not re.search(r"\+\s*(PLACED|FIXED|COVER)", rest)]
    if unplaced:
        raise Miss(f"{path}: {len(unplaced)} components are not placed, first {unplaced[0]}")
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise Miss(f"{path}: no ROW lines")
    return scale, [(name.replace("\\", ""), master) for name, master, _ in components], rows


def core_area(scale, rows, masters):
    # A row is one site high, so the site's height closes the core box above the top row.
    for site, *_ in rows:
        if f"site {site}" not in masters:
            raise Miss(f"no LEF gives the row site {site}")
    left = min(int(x) for _, x, _, _, _, _, _ in rows)
    right = max(int(x) + int(columns) * int(step) for _, x, _, columns, _, step, _ in rows)
    bottom = min(int(y) for _, _, y, _, _, _, _ in rows)
    top = max(int(y) + masters[f"site {site}"][1] * scale for site, _, y, _, _, _, _ in rows)
    return (right - left) * (top - bottom) / scale ** 2


def measure(label, def_path, masters, hold_pattern):
    print(f"{label}: reading {def_path}")
    scale, components, rows = read_def(def_path)
    cells = slvt = 0
    cell_area = hold_area = tap_area = 0.0
    holds = 0
    for name, master in components:
        if master not in masters:
            raise Miss(f"{def_path}: no LEF gives master {master} of {name}")
        kind, area = masters[master]
        if kind.startswith("BLOCK") or kind == "CORE SPACER":
            continue
        if kind == "CORE WELLTAP":
            tap_area += area
            continue
        cells += 1
        cell_area += area
        if master.endswith("_SL"):
            slvt += 1
        if re.fullmatch(hold_pattern, name.split("/")[-1]):
            holds += 1
            hold_area += area
    if not cells:
        raise Miss(f"{def_path}: no standard cells")
    core = core_area(scale, rows, masters)
    figures = {
        "cells": cells,
        "slvt_pct": 100.0 * slvt / cells,
        "hold_buffers": holds,
        "hold_pct": 100.0 * hold_area / cell_area,
        "utilization_pct": 100.0 * (cell_area + tap_area) / core,
    }
    print(f"{label}: {cells} cells, {slvt} SLVT ({figures['slvt_pct']:.1f}%), {holds} hold buffers of {hold_area:.2f} um2 "
          f"in {cell_area:.2f} um2 ({figures['hold_pct']:.2f}%), cells and taps {cell_area + tap_area:.2f} um2 "
          f"in a core of {core:.2f} um2 ({figures['utilization_pct']:.1f}%)")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Threshold mix, hold buffers and tile utilization from the final DEF of each level.")
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", help="the top's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="a LEF of the macros, such as the tile's abstract")
    parser.add_argument("--hold-pattern", default=r"hold\d+", help="instance name of a hold buffer, as a regular expression")
    options = parser.parse_args()

    failures = []
    try:
        # Read the kit's cell and SRAM views
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(kit, f"{name}.lef") for name in ("fakeram7_256x32", "fakeram7_64x256")] + options.lef
        masters = {}
        for lef in lefs:
            read_lef(lef, masters)
        print(f"read {len(masters)} masters and sites from {len(lefs)} LEF files")

        # Measure each level
        levels = [("tile", options.tile)] + ([("top", options.top)] if options.top else [])
        summaries = []
        for label, path in levels:
            figures = measure(label, path, masters, options.hold_pattern)
            summary = f"{label} SLVT {figures['slvt_pct']:.1f}%, hold {figures['hold_pct']:.2f}%"
            if figures["slvt_pct"] > SLVT_LIMIT:
                failures.append(f"{label} SLVT {figures['slvt_pct']:.1f}% over {SLVT_LIMIT:.0f}%")
            if figures["hold_pct"] >= HOLD_LIMIT:
                failures.append(f"{label} hold buffers {figures['hold_pct']:.2f}% of cell area, not under {HOLD_LIMIT:.0f}%")
            if label == "tile":
                summary += f", utilization {figures['utilization_pct']:.1f}%"
                if abs(figures["utilization_pct"] - UTILIZATION_TARGET) > UTILIZATION_BAND:
                    failures.append(f"tile utilization {figures['utilization_pct']:.1f}% is more than "
                                    f"{UTILIZATION_BAND:.0f} point from {UTILIZATION_TARGET:.0f}%")
            summaries.append(summary)
    except (Miss, OSError, KeyError, ValueError) as error:
        print(f"FAIL cell mix: {error}")
        return 1

    if failures:
        print(f"FAIL cell mix: {'; '.join(failures)}")
        return 1
    print(f"PASS cell mix: {'; '.join(summaries)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
