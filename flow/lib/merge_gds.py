import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the layouts of its cells and blocks.")
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="*", default=[], help="layouts of the cells and blocks")
parser.add_argument("--empty", default="", help="pattern of cells that have no layout, kept empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths are given whole, since the technology's own LEF paths count from the DEF's folder
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge_gds: {args.def_file} gives {len(tops)} top cells")
top = tops[0]

# cells of the DEF
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used = {layout.cell(index).name for index in top.each_child_cell()}
placed = sorted(name for name in used if name in macros)

# the LEF geometry gives way to each cell's own layout
for name in placed:
    layout.cell(name).clear()
read_options = db.LoadLayoutOptions()
read_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, read_options)

missing = []
empty = re.compile(args.empty) if args.empty else None
for name in placed:
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_instances() == 0:
        if empty is None or not empty.fullmatch(name):
            missing.append(name)
if missing:
    sys.exit(f"merge_gds: no layout for {' '.join(missing)}")

# the libraries bring every cell they hold; only those under the design's cell stay
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(args.out)
print(f"merge_gds: {args.out} with {len(placed)} kinds of cell, top cell {top.name}")
