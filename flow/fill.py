# ============================================================================
# fill.py  Density fill of the merged block GDS
# ============================================================================

import argparse
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds_in")
parser.add_argument("gds_out")
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--densities", action="store_true")
args = parser.parse_args()

started = time.time()

# ============================================================================
# Rules and grids
# ============================================================================

# Values from the kit's main and extra DRC decks (libs.tech/klayout/tech/drc)
ACTIV_CELL_SPACE = 1.10   # AFil.c, to Cont and GatPoly
ACTIV_WELL_SPACE = 1.00   # AFil.d, to either side of an NWell edge
ACTIV_PWB_SPACE  = 1.50   # AFil.i
ROW_HEIGHT       = 3.78
RAIL_OVERHANG    = 0.22

# Fill is the free area of a layer cut by a grid of cells (width, height,
# x pitch, y pitch, y offset) in um, less every part narrower than the
# minimum width. The cells bound the largest piece (AFil.a, MFil.a2 and
# TM1Fil.a1: 5, 5 and 10 um) and their pitch leaves the fill-to-fill gap.
# Finer grids follow in what the coarser ones leave. The Metal1 grid lines
# lie on the rails, so that each row keeps one band.
ROWS   = (4.0, 3.28, 4.5, ROW_HEIGHT, 0.25)
COARSE = (3.5, 3.5, 4.5, 4.5, 0.0)
MEDIUM = (2.0, 2.0, 2.42, 2.42, 0.0)
FINE   = (1.0, 1.0, 1.42, 1.42, 0.0)

# layer        fill       grids                                            width  space  gap   trans
LAYERS = [
    ("Activ",     (1, 22),   [(3.4, 3.4, 5.0, 5.0, 0.0)],                      1.00,  None,  0.42, 1.00),
    ("Metal1",    (8, 22),   [ROWS],                                           1.00,  0.42,  0.42, 1.00),
    ("Metal2",    (10, 22),  [COARSE, MEDIUM, FINE],                           1.00,  0.42,  0.42, 1.00),
    ("Metal3",    (30, 22),  [COARSE, MEDIUM, FINE],                           1.00,  0.42,  0.42, 1.00),
    ("Metal4",    (50, 22),  [COARSE, MEDIUM, FINE],                           1.00,  0.42,  0.42, 1.00),
    ("Metal5",    (67, 22),  [COARSE, MEDIUM, FINE],                           1.00,  0.42,  0.42, 1.00),
    ("TopMetal1", (126, 22), [(9.0, 9.0, 12.0, 12.0, 0.0)],                    5.00,  3.00,  3.00, 4.90),
]
# width: AFil.a1, MFil.a1, TM1Fil.a; space: MFil.c, TM1Fil.c; gap: AFil.b,
# MFil.b, TM1Fil.b; trans: AFil.e, MFil.d, TM1Fil.d
DRAWN = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

TILE   = 300.0
BORDER = 15.0

# ============================================================================
# Read
# ============================================================================

layout = db.Layout()
layout.read(args.gds_in)
dbu = layout.dbu
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"error: no top cell {args.top} in {args.gds_in}")
outline = top.bbox()


def units(microns):
    return int(round(microns / dbu))


def shapes(layer, datatype, cells=None, own=True):
    """Shapes of the top cell (unless own is false) and of the cells that the glob patterns select."""
    found = top.begin_shapes_rec(layout.layer(layer, datatype))
    if cells is not None:
        found.unselect_cells("*")
        found.select_cells(args.top)
        for pattern in cells:
            found.select_cells(pattern)
    if not own:
        found.min_depth = 1
    return found


# Macros keep their own density, so their outlines get no fill on any layer.
macros = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())

# Each grid is one cell arrayed over the outline in a side layout, so that a
# tile reads only the cells near it.
grids = db.Layout()
grids.dbu = dbu
grid_layer = grids.layer(1, 0)


def grid(name, cell_size):
    width, height, pitch_x, pitch_y, offset_y = cell_size
    cell = grids.create_cell(name)
    cell.shapes(grid_layer).insert(db.Box(0, 0, units(width), units(height)))
    array = db.CellInstArray(cell.cell_index(), db.Trans(outline.left, outline.bottom + units(offset_y)),
                             db.Vector(units(pitch_x), 0), db.Vector(0, units(pitch_y)),
                             int(outline.width() / units(pitch_x)) + 1, int(outline.height() / units(pitch_y)) + 1)
    holder = grids.create_cell(f"{name}_array")
    holder.insert(array)
    return holder.begin_shapes_rec(grid_layer)


# ============================================================================
# Fill, one tiled pass
# ============================================================================

processor = db.TilingProcessor()
processor.dbu = dbu
processor.threads = args.threads
processor.frame = outline.to_dtype(dbu)
processor.tile_size(TILE, TILE)
processor.tile_border(BORDER, BORDER)
processor.var("macros", macros)

# Placed cells hold every Activ, Cont and GatPoly shape but for the rails'
# taps, which reach past the outline by up to the rail's half width. Their
# outlines grown by AFil.c, and by the rail as well at top and bottom, stand
# in for those shapes, and no Activ fill lies over a cell. The NWell reaches
# further and is read itself.
processor.input("cells", shapes(189, 4, ["sg13g2_*"], own=False))
processor.input("nwell", shapes(31, 0, ["sg13g2_*"]))
processor.input("pwell_block", shapes(46, 21))
processor.input("nbulay", shapes(32, 0))
processor.input("trans", shapes(26, 0))

# Logic cells keep their Metal1 inside their outlines but for the rails, so
# the outlines stand in for it. The rails come from the filler cells, the
# wires from the top cell and its vias.
logic = shapes(189, 4, ["sg13g2_*"], own=False)
logic.unselect_cells("sg13g2_fill_*")
processor.input("logic", logic)

# Only rectangles are kept: a stepped piece has corners closer than its
# width, which the width rules measure. Where the opening cut a narrow neck,
# the two rectangles on either side can stand closer than the gap, and both
# are dropped.
#
# Pieces are cut by the grid, not by the tiles: a tile keeps those that touch
# it, computed from what lies within its border, and merging drops the
# copies that two tiles share.
outputs = {}
areas = []
for name, fill_layer, cell_sizes, width, space, gap, trans in LAYERS:
    # Sizing by x and y must name the mode, since a second argument alone is
    # read as the mode.
    if name == "Activ":
        edge = ACTIV_CELL_SPACE
        blocked = [f"cells.sized({units(ACTIV_CELL_SPACE)}, {units(ACTIV_CELL_SPACE + RAIL_OVERHANG)}, 2)",
                   f"macros.sized({units(ACTIV_PWB_SPACE)})",
                   f"(nwell.sized({units(ACTIV_WELL_SPACE)}) - nwell.sized({-units(ACTIV_WELL_SPACE)}))",
                   f"(pwell_block.sized({units(ACTIV_PWB_SPACE)}) - pwell_block.sized({-units(ACTIV_PWB_SPACE)}))",
                   f"nbulay.sized({units(ACTIV_WELL_SPACE)})"]
    else:
        edge = space
        cells = ["sg13g2_fill_*", "VIA_*"] if name == "Metal1" else ["VIA_*"]
        processor.input(f"{name}_drawn", shapes(DRAWN[name], 0, cells))
        processor.input(f"{name}_pins", shapes(DRAWN[name], 2, cells))
        blocked = [f"({name}_drawn + {name}_pins).sized({units(space)})",
                   f"macros.sized({units(space)})"]
        if name == "Metal1":
            blocked.append(f"logic.sized({units(space)}, {units(space + RAIL_OVERHANG)}, 2)")
    blocked.append(f"trans.sized({units(trans)})")

    areas.append(db.Region(outline.enlarged(-units(edge), -units(edge))))
    processor.var(f"{name}_area", areas[-1])
    half = units(width / 2)
    script = [f"var free = ({name}_area & _tile.sized({units(BORDER)})) - ({' + '.join(blocked)})",
              "var fill = Region.new"]
    for number, cell_size in enumerate(cell_sizes):
        grid_name = f"{name}_grid{number}"
        processor.input(grid_name, grid(grid_name, cell_size))
        script += [f"var pieces = ((free - fill.sized({units(gap)})) & {grid_name}).sized({-half}).sized({half}).rectangles",
                   f"fill = fill + pieces.not_interacting(pieces.space_check({units(gap)}).polygons(1))"]
    script.append(f"_output({name}_out, fill.interacting(_tile), false)")
    processor.queue("; ".join(script))

    outputs[name] = db.Region()
    processor.output(f"{name}_out", outputs[name])

processor.execute("fill")
print(f"fill computed in {time.time() - started:.1f} s")

for name, fill_layer, *rest in LAYERS:
    pieces = outputs[name].merged()
    top.shapes(layout.layer(*fill_layer)).insert(pieces)
    print(f"{name:10s} {pieces.count():8d} pieces {pieces.area() * dbu * dbu / 1e6:8.4f} mm2")

layout.write(args.gds_out)
print(f"{args.gds_out}: filled in {time.time() - started:.1f} s")

# ============================================================================
# Densities
# ============================================================================

# The kit's density deck measures each layer with its fill over the whole
# outline and in 800 um windows stepped by 400, with extra windows flush with
# the top and right edges.
if args.densities:
    # layer        drawn      fill       global       window
    DENSITY = [
        ("Activ",     (1, 0),    (1, 22),   0.35, 0.55,  0.25, 0.65),
        ("GatPoly",   (5, 0),    (5, 22),   0.15, None,  None, None),
        ("Metal1",    (8, 0),    (8, 22),   0.35, 0.60,  0.25, 0.75),
        ("Metal2",    (10, 0),   (10, 22),  0.35, 0.60,  0.25, 0.75),
        ("Metal3",    (30, 0),   (30, 22),  0.35, 0.60,  0.25, 0.75),
        ("Metal4",    (50, 0),   (50, 22),  0.35, 0.60,  0.25, 0.75),
        ("Metal5",    (67, 0),   (67, 22),  0.35, 0.60,  0.25, 0.75),
        ("TopMetal1", (126, 0),  (126, 22), 0.25, 0.70,  None, None),
        ("TopMetal2", (134, 0),  (134, 22), 0.25, 0.70,  None, None),
    ]
    window, step = units(800.0), units(400.0)
    lefts = sorted(set(range(outline.left, outline.right - window + 1, step)) | {outline.right - window})
    bottoms = sorted(set(range(outline.bottom, outline.top - window + 1, step)) | {outline.top - window})
    windows = [db.Box(x, y, x + window, y + window) for x in lefts for y in bottoms]

    measure = db.TilingProcessor()
    measure.dbu = dbu
    measure.threads = args.threads
    measure.frame = outline.to_dtype(dbu)
    measure.tile_size(TILE, TILE)
    merged = {}
    for name, drawn, fill, *limits in DENSITY:
        measure.input(f"{name}_drawn", top.begin_shapes_rec(layout.layer(*drawn)))
        measure.input(f"{name}_fill", top.begin_shapes_rec(layout.layer(*fill)))
        merged[name] = db.Region()
        measure.output(f"{name}_out", merged[name])
        measure.queue(f"_output({name}_out, ({name}_drawn + {name}_fill).merged, true)")
    measure.execute("densities")

    def limit(value):
        return "" if value is None else f"{value * 100:.0f}"

    print(f"{'layer':10s} {'global':>7s} {'min':>4s} {'max':>4s}  {'window min':>10s} {'window max':>10s} {'min':>4s} {'max':>4s}")
    for name, drawn, fill, low, high, window_low, window_high in DENSITY:
        region = merged[name]
        region.merged_semantics = False
        shares = [region.area(box) / box.area() for box in windows]
        overall = region.area() / outline.area()
        print(f"{name:10s} {overall * 100:6.2f}% {limit(low):>4s} {limit(high):>4s}  "
              f"{min(shares) * 100:9.2f}% {max(shares) * 100:9.2f}% {limit(window_low):>4s} {limit(window_high):>4s}")
    print(f"densities in {time.time() - started:.1f} s")
