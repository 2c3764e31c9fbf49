# ============================================================================
# layer_changes.py  Layer-by-layer difference of two flat GDS files
# ============================================================================

import argparse
import sys

import klayout.db as db

# Layers of the kit's map by number, drawing and fill datatypes
LAYERS = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 31: "NWell",
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
}
METALS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}


def flat_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(arguments.top)
        if top is None:
            print(f"LAYER CHANGES FAIL: no cell {arguments.top} in {path}")
            return 1
        layouts.append((layout, top))

    pairs = set()
    for layout, _ in layouts:
        for info in layout.layer_infos():
            if info.layer in LAYERS:
                pairs.add((info.layer, info.datatype))
    if not pairs:
        print("LAYER CHANGES FAIL: none of the kit's layers is drawn")
        return 1

    base_changed = 0
    print(f"{'layer':<12} {'type':>4} {'changed um2':>12} {'extent of the change (um)':>44}")
    for layer, datatype in sorted(pairs):
        before = flat_region(layouts[0][0], layouts[0][1], layer, datatype)
        after = flat_region(layouts[1][0], layouts[1][1], layer, datatype)
        changed = before ^ after
        area = changed.area() * layouts[0][0].dbu ** 2
        extent = ""
        if not changed.is_empty():
            box = changed.bbox().to_dtype(layouts[0][0].dbu)
            extent = f"{box.left:.1f} {box.bottom:.1f} to {box.right:.1f} {box.top:.1f}"
            if LAYERS[layer] not in METALS:
                base_changed += 1
        print(f"{LAYERS[layer]:<12} {datatype:>4} {area:>12.2f} {extent:>44}")
    if base_changed:
        print(f"LAYER CHANGES: {base_changed} layers outside Metal1 to Metal5 changed")
        return 1
    print("LAYER CHANGES: only Metal1 to Metal5 changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
