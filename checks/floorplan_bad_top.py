#!/usr/bin/env python3
"""Bad copy of a placed top

Writes a copy of a placed top's DEF with a taller die, bank 0 of the output SRAMs unmirrored, tile 3 moved
3 um east and attr_valid's pin moved into the quad port's span, for the floorplan check's bad case.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = open(options.def_path).read().split("\n")
    done = set()
    pin = None
    for index, line in enumerate(lines):
        # Grow the die by 10 um
        match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
        if match:
            lines[index] = "DIEAREA ( 0 0 ) ( %s %d ) ;" % (match.group(1), int(match.group(2)) + 10000)
            done.add("die")

        # Unmirror bank 0
        match = re.match(r"(\s+- u_output\.g_bank\\\[0\\\]\.u_bank\.u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \) )FN ;", line)
        if match:
            lines[index] = match.group(1) + "N ;"
            done.add("bank")

        # Move tile 3 east
        match = re.match(r"(\s+- u_tile3 westbury_tile \+ \w+ \( )(\d+) (\d+ \) \w+ ;)", line)
        if match:
            lines[index] = "%s%d %s" % (match.group(1), int(match.group(2)) + 3000, match.group(3))
            done.add("tile")

        # Move attr_valid's pin west, into the quad span
        if re.match(r"\s+- attr_valid \+ NET attr_valid ", line):
            pin = index
        if pin is not None and index > pin:
            match = re.match(r"(\s+\+ (?:FIXED|PLACED) \( )(\d+)( \d+ \) \w+ ;)", line)
            if match:
                lines[index] = "%s%d%s" % (match.group(1), 150000, match.group(3))
                done.add("pin")
                pin = None

    missing = {"die", "bank", "tile", "pin"} - done
    if missing:
        sys.exit("floorplan_bad_top: found no %s in %s" % (", ".join(sorted(missing)), options.def_path))
    open(options.out, "w").write("\n".join(lines))
    print("wrote %s: taller die, bank 0 unmirrored, tile 3 moved 3 um east, attr_valid in the quad span" % options.out)


if __name__ == "__main__":
    main()
