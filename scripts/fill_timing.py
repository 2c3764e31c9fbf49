# ============================================================================
# fill_timing.py  Fill capacitance bound, fill boxes and fitted figures
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

estimate = commands.add_parser("estimate")
estimate.add_argument("--def", dest="def_file", required=True)
estimate.add_argument("--rules", required=True)
estimate.add_argument("--density", required=True, nargs="+", metavar="LAYER=BEFORE:AFTER")
estimate.add_argument("--keepout", required=True, nargs="+", metavar="LAYER=UM")
estimate.add_argument("--coverage", choices=["density", "full"], default="density")
estimate.add_argument("--spef", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
estimate.add_argument("--figures", required=True)

boxes = commands.add_parser("boxes")
boxes.add_argument("gds")
boxes.add_argument("out")
boxes.add_argument("--top", required=True)

fit = commands.add_parser("fit")
fit.add_argument("--def", dest="def_file", required=True)
fit.add_argument("--nominal", required=True)
fit.add_argument("--filled", required=True)
fit.add_argument("--figures", required=True)
args = parser.parse_args()

# Layer numbers of the extraction rules, substrate 0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Fill datatype 22 on the kit's drawn layer numbers, as flow/fill.py writes it
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILL_DATATYPE = 22


def fail(message):
    sys.exit(f"FILL TIMING FAIL: {message}")


def unescape(name):
    return name.replace("\\", "")


def write_report(lines, path):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ============================================================================
# Wire length per net and layer
# ============================================================================

def wire_lengths(def_file, known):
    """Routed length in um of each net on each layer, from the NETS section."""
    with open(def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if units is None or section is None:
        fail(f"no UNITS or NETS section in {def_file}")
    scale = float(units.group(1))

    lengths = {}
    for record in section.group(1).split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        name = unescape(record.split()[1])
        parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", record)
        wired = {}
        for part in parts[1:]:
            part = part.split("+")[0]
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            if layer not in known:
                fail(f"net {name}: wire on {layer}, which has no figure")
            length = 0
            if "RECT" in tokens:
                corners = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
                if corners is None:
                    fail(f"net {name}: patch not read: {part.strip()}")
                x1, y1, x2, y2 = (int(value) for value in corners.groups())
                length = max(abs(x2 - x1), abs(y2 - y1))
            else:
                x, y = None, None
                for next_x, next_y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", part):
                    next_x = x if next_x == "*" else int(next_x)
                    next_y = y if next_y == "*" else int(next_y)
                    if x is not None:
                        length += abs(next_x - x) + abs(next_y - y)
                    x, y = next_x, next_y
            if length > 0:
                wired[layer] = wired.get(layer, 0.0) + length / scale
        if wired:
            lengths[name] = wired
    if not lengths:
        fail(f"no routed wires in {def_file}")
    return lengths


def length_report(lengths, def_file):
    lines = [f"{len(lengths)} nets with wires in {def_file}"]
    for layer in LAYERS:
        total = sum(wired.get(layer, 0.0) for wired in lengths.values())
        if total > 0:
            lines.append(f"{layer:10} {total / 1000:10.1f} mm")
    return lines


# ============================================================================
# SPEF nets
# ============================================================================

def spef_nets(path):
    """Name map lines and the *D_NET blocks of a SPEF, in order."""
    with open(path) as handle:
        lines = handle.readlines()
    names = {}
    header = []
    index = 0
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        mapped = re.match(r"^(\*\d+)\s+(\S+)", lines[index])
        if mapped:
            names[mapped.group(1)] = unescape(mapped.group(2))
        header.append(lines[index])
        index += 1
    if not any(line.startswith("*C_UNIT") for line in header):
        fail(f"{path}: no *C_UNIT line")
    blocks = []
    while index < len(lines):
        if not lines[index].startswith("*D_NET"):
            blocks.append((None, [lines[index]]))
            index += 1
            continue
        start = index
        while index < len(lines) and not lines[index].startswith("*END"):
            index += 1
        if index == len(lines):
            fail(f"{path}: net without *END: {lines[start].strip()}")
        index += 1
        key = lines[start].split()[1]
        blocks.append((names.get(key, unescape(key)), lines[start:index]))
    if not any(name for name, _ in blocks):
        fail(f"{path}: no *D_NET section")
    return header, blocks


def total_caps(path):
    _, blocks = spef_nets(path)
    return {name: float(block[0].split()[2]) for name, block in blocks if name}


# ============================================================================
# Fill boxes of the GDS
# ============================================================================

def dump_boxes():
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no top cell {args.top} in {args.gds}")
    with open(args.out, "w") as out:
        for name, number in FILL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            count = 0
            if index is not None:
                for shape in top.shapes(index).each():
                    if not shape.is_box() and not shape.polygon.is_box():
                        fail(f"fill shape on {name} is not a rectangle: {shape}")
                    box = shape.bbox()
                    out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
            if count == 0:
                fail(f"no fill on {name} in {args.gds}")
            print(f"{name:10} {count:8} fill boxes")


# ============================================================================
# Added capacitance per layer from the rules
# ============================================================================

def pairs(items, convert):
    table = {}
    for item in items:
        name, _, value = item.partition("=")
        if name not in LAYERS or not value:
            fail(f"bad layer setting {item}")
        table[name] = convert(value)
    return table


def read_rules(path):
    """Pattern tables by (metal, plane below, plane above): rows of distance, coupling, fringe."""
    tables = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^Metal (\d+) (?:OVER (\d+))? ?(?:UNDER (\d+))?\s*$", lines[index])
        if match and (match.group(2) or match.group(3)):
            key = (int(match.group(1)), int(match.group(2) or 0),
                   int(match.group(3)) if match.group(3) else None)
            if lines[index + 1].split()[:2] != ["DIST", "count"]:
                fail(f"rules line {index + 2}: no DIST table after {lines[index]}")
            rows = []
            index += 2
            while index < len(lines) and lines[index].strip() != "END DIST":
                fields = [float(field) for field in lines[index].split()]
                if len(fields) < 3:
                    fail(f"rules line {index + 1}: {lines[index]}")
                rows.append((fields[0], fields[1], fields[2]))
                index += 1
            if not rows:
                fail(f"empty rules table {key}")
            tables.setdefault(key, rows)
        index += 1
    if not tables:
        fail(f"no OVER or UNDER tables in {path}")
    return tables


def layer_figures():
    densities = pairs(args.density, lambda text: tuple(float(part) for part in text.split(":")))
    keepouts = pairs(args.keepout, float)
    tables = read_rules(args.rules)

    share = {}
    for number, name in enumerate(LAYERS, 1):
        if name not in densities:
            fail(f"no density for {name}")
        before, after = densities[name]
        if not 0 <= before <= after < 100:
            fail(f"densities of {name} out of order: {before} {after}")
        if args.coverage == "full":
            share[number] = 1.0 if after > before else 0.0
        else:
            share[number] = (after - before) / (100.0 - before)

    # Each table gives per side of a wire, against the distance to its
    # neighbour, the coupling and the fringe capacitance in pF/um. Beyond the
    # minimum spacing the kit folds the coupling into the fringe.
    def side(metal, over, under, distance):
        rows = tables.get((metal, over, under))
        if rows is None:
            fail(f"no rules table for Metal {metal} OVER {over} UNDER {under}")
        if distance is None or distance >= rows[-1][0]:
            return rows[-1][1] + rows[-1][2]
        if distance <= rows[0][0]:
            return rows[0][1] + rows[0][2]
        for low, high in zip(rows, rows[1:]):
            if low[0] <= distance <= high[0]:
                weight = (distance - low[0]) / (high[0] - low[0])
                return (1 - weight) * (low[1] + low[2]) + weight * (high[1] + high[2])
        fail(f"distance {distance} outside the table of Metal {metal}")

    def nearest(numbers):
        chances = []
        left = 1.0
        for number in numbers:
            chances.append((number, left * share[number]))
            left *= 1.0 - share[number]
        chances.append((None, left))
        return chances

    # Against the bare wire over the substrate, the fill adds a plane below, a
    # plane above and a grounded neighbour at the keep-out on either side, each
    # with the chance of its layer's share.
    figures = {}
    lines = [f"coverage {args.coverage}, pF/um for both sides of a wire",
             f"{'layer':10} {'share':>6} {'keep-out':>8} {'bare':>10} {'lateral':>10} {'vertical':>10} {'added':>10}"]
    for number, name in enumerate(LAYERS[:-1], 1):
        if name not in keepouts:
            fail(f"no keep-out for {name}")
        bare = side(number, 0, None, None)
        below = [(over or 0, chance) for over, chance in nearest(range(number - 1, 0, -1))]
        above = nearest(range(number + 1, len(LAYERS) + 1))
        filled = 0.0
        vertical = 0.0
        for over, chance_below in below:
            for under, chance_above in above:
                chance = chance_below * chance_above
                if chance == 0.0:
                    continue
                open_side = side(number, over, under, None)
                near_side = side(number, over, under, keepouts[name])
                filled += chance * (share[number] * near_side + (1.0 - share[number]) * open_side)
                vertical += chance * open_side
        lateral = 2.0 * share[number] * (side(number, 0, None, keepouts[name]) - bare)
        figures[name] = 2.0 * (filled - bare)
        lines.append(f"{name:10} {share[number]:6.3f} {keepouts[name]:8.2f} {2 * bare:10.4e} "
                     f"{lateral:10.4e} {2.0 * (vertical - bare):10.4e} {figures[name]:10.4e}")
    return figures, lines


# ============================================================================
# Scaled SPEF
# ============================================================================

# Every ground capacitance of a net takes the same factor, so the added
# capacitance is spread along the wire as the extraction spread its own.
def scale_spef(source, target, added):
    header, blocks = spef_nets(source)
    found = set()
    largest = (0.0, "")
    total_added = 0.0
    with open(target, "w") as out:
        out.writelines(header)
        for name, block in blocks:
            if name is None:
                out.writelines(block)
                continue
            found.add(name)
            extra = added.get(name, 0.0)
            section = None
            ground = 0.0
            for line in block[1:]:
                if line.startswith("*"):
                    section = line.split()[0]
                elif section == "*CAP" and len(line.split()) == 3:
                    ground += float(line.split()[2])
            if extra > 0 and ground <= 0:
                fail(f"{source}: net {name} has wire but no ground capacitance")
            factor = 1.0 + extra / ground if extra > 0 else 1.0
            if factor > largest[0]:
                largest = (factor, name)
            total_added += extra

            _, key, total = block[0].split()
            out.write(f"*D_NET {key} {float(total) + extra:.6g}\n")
            section = None
            for line in block[1:]:
                fields = line.split()
                if line.startswith("*"):
                    section = fields[0]
                    out.write(line)
                elif section == "*CAP" and len(fields) == 3:
                    out.write(f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n")
                else:
                    out.write(line)
    missing = sorted(set(added) - found)
    if missing:
        fail(f"{source}: {len(missing)} routed nets not in the SPEF, first {missing[0]}")
    return (f"{target}: {len(found)} nets, {total_added:.2f} pF added, "
            f"largest factor {largest[0]:.3f} on {largest[1]}")


# ============================================================================
# Figures fitted to the extraction with fill
# ============================================================================

# Least squares of each net's added total capacitance on its length per layer,
# with no constant term.
def fit_figures():
    lengths = wire_lengths(args.def_file, LAYERS)
    nominal = total_caps(args.nominal)
    filled = total_caps(args.filled)
    missing = sorted(set(lengths) - set(nominal) | set(lengths) - set(filled))
    if missing:
        fail(f"{len(missing)} routed nets missing from the SPEFs, first {missing[0]}")
    used = [layer for layer in LAYERS if any(layer in wired for wired in lengths.values())]
    size = len(used)
    normal = [[0.0] * (size + 1) for _ in range(size)]
    for name, wired in lengths.items():
        row = [wired.get(layer, 0.0) for layer in used]
        change = filled[name] - nominal[name]
        for i in range(size):
            for j in range(size):
                normal[i][j] += row[i] * row[j]
            normal[i][size] += row[i] * change
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
        if normal[pivot][column] == 0.0:
            fail(f"no wire on {used[column]} to fit")
        normal[column], normal[pivot] = normal[pivot], normal[column]
        for row in range(size):
            if row != column:
                ratio = normal[row][column] / normal[column][column]
                normal[row] = [a - ratio * b for a, b in zip(normal[row], normal[column])]
    figures = {layer: normal[index][size] / normal[index][index] for index, layer in enumerate(used)}

    before = sum(nominal.values())
    after = sum(filled.values())
    lines = [f"extraction with fill, total {before:.2f} pF nominal, {after:.2f} pF with fill, "
             f"{after - before:+.2f} pF", "fitted pF/um for both sides of a wire"]
    lines += [f"{layer:10} {figures[layer]:10.4e}" for layer in used]
    lines += [""] + length_report(lengths, args.def_file)
    write_report(lines, args.figures)


# ============================================================================
# Steps
# ============================================================================

if args.command == "boxes":
    dump_boxes()
elif args.command == "fit":
    fit_figures()
else:
    figures, report = layer_figures()
    lengths = wire_lengths(args.def_file, figures)
    added = {name: sum(length * figures[layer] for layer, length in wired.items())
             for name, wired in lengths.items()}
    report += [""] + length_report(lengths, args.def_file)
    if not args.spef:
        fail("no SPEF to scale")
    for source, target in args.spef:
        report.append(scale_spef(source, target, added))
    write_report(report, args.figures)
