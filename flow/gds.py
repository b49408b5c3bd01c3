# GDS stream and merge

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
parser.add_argument("--allow-empty", action="append", default=[], help="macros that may have no layout")
args = parser.parse_args()

# Take the reader options from the platform's technology
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config

# Give the LEFs by absolute path, because the reader resolves relative ones from its own base, and a LEF
# that it can't find costs every via with only a warning
config.lef_files = [os.path.abspath(lef) for lef in args.lef]

# Draw each cell and macro from its layout, and a macro without one from its LEF. The layouts go into one
# library, where a cell that an earlier file holds is kept, so that a hardened block shares the cells
cells = db.Layout()
reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    before = cells.cells()
    cells.read(path, reading)
    print(f"read {path}: {cells.cells() - before} new cells")
config.macro_layouts = [cells]
config.macro_resolution_mode = 0
options.lefdef_config = config

print(f"reading {args.def_file}")
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Stop on cells that came from neither a layout nor an allowed LEF
missing = []
known = {cell.name for cell in cells.each_cell()}
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in known or cell.name.startswith("VIA") or cell.is_empty():
        continue
    if any(cell.name.startswith(prefix) for prefix in args.allow_empty):
        print(f"note: {cell.name} is drawn from its LEF")
        continue
    if cell.name.startswith(top.name):
        continue
    missing.append(cell.name)
if missing:
    print("no layout for: " + " ".join(sorted(set(missing))[:20]))
    sys.exit(1)

layout.write(args.out)
print(f"wrote {args.out}: top cell {top.name}, {len(list(top.each_inst()))} instances")
