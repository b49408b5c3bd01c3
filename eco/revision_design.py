#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the project's root")
parser.add_argument("--keep", action="append", default=[], help="a path that stays in the checkout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


# Point every source at the copy, except the documents that describe both revisions
def moved(path):
    if path in args.keep:
        return path
    return os.path.join(args.copy, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc") or []]
# The bench reads the release's cases where they stand and the revision's own from the copy
data = bench.get("data") or []
bench["data"] = data + [moved(path) for path in data if moved(path) != path]
design["model"] = moved(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=4)
    handle.write("\n")
print("wrote %s, sources under %s" % (args.out, args.copy))
