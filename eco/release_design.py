#!/usr/bin/env python3
# Design description of a release with added sources

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--file-after", action="append", default=[], metavar="AFTER=FILE",
                    help="add FILE to the sources after the one whose path ends with AFTER")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Insert each file after its neighbour, which must be there exactly once
for entry in args.file_after:
    after, path = entry.split("=", 1)
    places = [index for index, name in enumerate(design["files"]) if name.endswith(after)]
    if len(places) != 1:
        raise SystemExit("%s: %d sources end with %s, one expected" % (args.design, len(places), after))
    if path in design["files"]:
        raise SystemExit("%s: %s is already a source" % (args.design, path))
    design["files"].insert(places[0] + 1, path)

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=4)
    handle.write("\n")
print("wrote %s with %d sources" % (args.out, len(design["files"])))
