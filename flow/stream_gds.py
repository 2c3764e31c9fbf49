# ============================================================================
# stream_gds.py  Routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[])
args = parser.parse_args()

# ============================================================================
# Read
# ============================================================================

# LEF and GDS paths are made absolute, because the reader counts relative
# paths from the DEF's folder and drops the vias without an error.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
config.macro_resolution_mode = 2
config.produce_lef_pins = True
config.produce_pins = True
config.produce_labels = True

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: no top cell {args.top} in {args.def_file}")

# ============================================================================
# Checks
# ============================================================================

# Every placed master must have come with a drawn layout. Cells deeper
# down, such as the SRAM's abutment corners, may be empty.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"error: {len(empty)} cells without layout: {', '.join(sorted(empty)[:10])}")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()

layout.write(args.gds_file)
print(f"{args.gds_file}: {top.name}, {layout.cells()} cells, "
      f"{top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um")
