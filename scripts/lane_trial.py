# ============================================================================
# lane_trial.py  Settings copies and figures of the lane trial
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

UNITS = ["lanes", "sequencer", "combiner", "transmit shaper", "configuration and ring", "top"]
UNIT_PREFIXES = {
    "u_sequencer": "sequencer",
    "u_combiner": "combiner",
    "u_tx_shaper": "transmit shaper",
    "u_config": "configuration and ring",
    "u_ring_node": "configuration and ring",
}


class TrialError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise TrialError(f"cannot read {path}: {error.strerror}")


def find_one(pattern, text, path):
    found = re.findall(pattern, text, re.MULTILINE)
    if len(found) != 1:
        raise TrialError(f"{path}: expected one line matching '{pattern}', found {len(found)}")
    return found[0]


# ----------------------------------------------------------------------------
# Settings copy
# ----------------------------------------------------------------------------
def replace_setting(text, name, value, path):
    pattern = rf"^(set {name}\s+)\S+(.*)$"
    if len(re.findall(pattern, text, re.MULTILINE)) != 1:
        raise TrialError(f"{path}: expected one 'set {name}' line")
    return re.sub(pattern, lambda match: f"{match.group(1)}{value}{match.group(2)}", text, flags=re.MULTILINE)


def site_size(lef_path, site):
    text = read_text(lef_path)
    block = re.search(rf"^SITE\s+{site}\b(.*?)^END\s+{site}\b", text, re.MULTILINE | re.DOTALL)
    if not block:
        raise TrialError(f"{lef_path}: no site {site}")
    width, height = find_one(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(1), lef_path)
    return float(width), float(height)


# The outline rule of the lane trial: the core is a whole number of rows
# and sites at the target utilization and 2:1, and the die adds the row
# margin above and below and is exactly 2:1.
def sized_outline(floorplan_path, settings, lef_path, utilization):
    report = read_text(floorplan_path)
    cell_area = float(find_one(r"^standard cell area\s+([0-9.]+) um2", report, floorplan_path))
    macro_area = float(find_one(r"^macro area\s+([0-9.]+) um2", report, floorplan_path))
    site = find_one(r"^set site\s+(\S+)", settings, "settings")
    aspect = float(find_one(r"^set die_aspect\s+(\S+)", settings, "settings"))
    margin_y = float(find_one(r"^set core_margin_y\s+(\S+)", settings, "settings"))
    site_width, row_height = site_size(lef_path, site)

    core_target = (cell_area + macro_area) * 100.0 / utilization
    rows = round(math.sqrt(core_target / aspect) / row_height)
    core_height = rows * row_height
    sites = round(core_target / core_height / site_width)
    die_height = round(core_height + 2.0 * margin_y, 3)
    die_width = round(aspect * die_height, 3)
    return die_width, die_height, sites


def command_settings(arguments):
    text = read_text(arguments.settings)
    patched = replace_setting(text, "lanes", str(arguments.lanes), arguments.settings)
    if arguments.floorplan:
        die_width, die_height, sites = sized_outline(arguments.floorplan, text, arguments.lef, arguments.utilization)
        patched = replace_setting(patched, "die_width", f"{die_width}", arguments.settings)
        patched = replace_setting(patched, "die_height", f"{die_height}", arguments.settings)
        patched = replace_setting(patched, "core_sites", str(sites), arguments.settings)
        print(f"outline at {arguments.utilization}%: die {die_width} x {die_height} um, {sites} sites a row")
    with open(arguments.output, "w") as handle:
        handle.write(patched)


# ----------------------------------------------------------------------------
# Netlist by unit
# ----------------------------------------------------------------------------
def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    if not outputs:
        raise TrialError("no cells in the Liberty files")
    return outputs


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        return [part.strip() for part in re.split(r",(?![^\[]*\])", inner) if part.strip()]
    return [expression] if expression else []


def read_netlist(path, outputs):
    text = read_text(path)
    body = re.search(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not body:
        raise TrialError(f"{path}: no module")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$",
                         re.MULTILINE | re.DOTALL)
    for master, name, connections in pattern.findall(body.group(2)):
        if master in ("input", "output", "wire", "assign", "inout", "module"):
            continue
        if master not in outputs:
            raise TrialError(f"{path}: {name} is a {master}, which no Liberty file holds")
        drives, loads = [], []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = split_nets(expression)
            (drives if pin in outputs[master] else loads).extend(nets)
        cells[name.lstrip("\\")] = (master, drives, loads)
    if not cells:
        raise TrialError(f"{path}: no cell instances")
    return cells


def named_unit(name):
    if re.match(r"_[0-9]+_$", name):
        return None
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    if head == "g_lane":
        return "lanes"
    return UNIT_PREFIXES.get(head, "top")


# A cell without a name of its own joins the unit whose registers, SRAMs and
# clock gates its fan-out reaches most, each counted once. A cell that
# reaches output ports alone (the scan_out buffers) joins the top.
def units_of(cells):
    loads_of = defaultdict(list)
    for name, (master, drives, loads) in cells.items():
        for net in loads:
            loads_of[net].append(name)
    reached = {}

    def endpoints(name):
        if name in reached:
            return reached[name]
        stack = [(name, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in reached:
                continue
            visiting.add(current)
            followers = [load for net in cells[current][1] for load in loads_of.get(net, [])]
            anonymous = [load for load in followers if named_unit(load) is None]
            if not expanded:
                stack.append((current, True))
                stack.extend((load, False) for load in anonymous if load not in reached and load not in visiting)
                continue
            found = set(load for load in followers if named_unit(load) is not None)
            for load in anonymous:
                found |= reached.get(load, set())
            reached[current] = frozenset(found)
        return reached[name]

    assigned = {}
    shared = 0
    to_ports = 0
    for name in cells:
        unit = named_unit(name)
        if unit is None:
            counts = Counter(named_unit(endpoint) for endpoint in endpoints(name))
            if not counts:
                unit = "top"
                to_ports += 1
            else:
                if len(counts) > 1:
                    shared += 1
                unit = sorted(counts.items(), key=lambda item: (-item[1], UNITS.index(item[0])))[0][0]
        assigned[name] = unit
    return assigned, shared, to_ports


def unit_table(netlist, liberty_files, macro):
    cells = read_netlist(netlist, liberty_outputs(liberty_files))
    assigned, shared, to_ports = units_of(cells)
    table = Counter()
    lanes = set()
    for name, unit in assigned.items():
        if cells[name][0] == macro:
            continue
        table[unit] += 1
        match = re.match(r"g_lane\[([0-9]+)\]", name)
        if match:
            lanes.add(int(match.group(1)))
    return table, len(lanes), shared, to_ports


# ----------------------------------------------------------------------------
# Trial figures
# ----------------------------------------------------------------------------
def trial_row(folder, liberty_files, macro):
    synthesis_path = f"{folder}/synth/cells.txt"
    placed_path = f"{folder}/reports/dplace.rpt"
    floorplan_path = f"{folder}/reports/floorplan.rpt"
    synthesis = read_text(synthesis_path)
    placed = read_text(placed_path)
    floorplan = read_text(floorplan_path)

    total = int(find_one(r"^\s*([0-9]+)\s+[0-9.]+ cells$", synthesis, synthesis_path))
    macros = int(find_one(rf"^\s*([0-9]+)\s+[0-9.]+\s+{macro}$", synthesis, synthesis_path))
    table, lanes, shared, to_ports = unit_table(f"{folder}/synth.v", liberty_files, macro)
    if sum(table.values()) != total - macros:
        raise TrialError(f"{folder}: units hold {sum(table.values())} cells, synthesis {total - macros}")
    if lanes != macros:
        raise TrialError(f"{folder}: {lanes} lanes in the netlist and {macros} SRAMs")

    return {
        "folder": folder,
        "lanes": lanes,
        "synthesis": total - macros,
        "units": table,
        "shared": shared,
        "to ports": to_ports,
        "placed": int(find_one(r"^placed cells \(no spares\)\s+([0-9]+)$", placed, placed_path)),
        "spares": int(find_one(r"^spare cells\s+([0-9]+)$", placed, placed_path)),
        "spare ties": int(find_one(r"^spare tie cells\s+([0-9]+)$", placed, placed_path)),
        "wns": float(find_one(r"^func worst slack \(setup\)\s+(-?[0-9.]+) ns$", placed, placed_path)),
        "tns": float(find_one(r"^func total negative slack\s+(-?[0-9.]+) ns$", placed, placed_path)),
        "die": find_one(r"^die\s+([0-9.]+ x [0-9.]+) um$", floorplan, floorplan_path),
        "utilization": float(find_one(r"^utilization\s+([0-9.]+) %$", floorplan, floorplan_path)),
    }


def command_report(arguments):
    rows = [trial_row(folder, arguments.lib, arguments.macro) for folder in arguments.folders]
    columns = ["folder", "lanes", "die (um)", "start", "synthesis", "placed", "spares", "ties", "WNS (ns)", "TNS (ns)"]
    print(("%-18s %5s %17s %7s %10s %8s %7s %5s %9s %9s") % tuple(columns))
    for row in rows:
        print("%-18s %5d %17s %6.2f%% %10d %8d %7d %5d %+9.3f %9.3f" % (
            row["folder"], row["lanes"], row["die"], row["utilization"], row["synthesis"], row["placed"],
            row["spares"], row["spare ties"], row["wns"], row["tns"]))
    print()
    print("%-24s" % "synthesis cells" + "".join("%12s" % row["folder"].rsplit("/", 1)[-1] for row in rows))
    for unit in UNITS:
        print("%-24s" % unit + "".join("%12d" % row["units"][unit] for row in rows))
    print("%-24s" % "per lane" + "".join("%12.0f" % (row["units"]["lanes"] / row["lanes"]) for row in rows))
    print("%-24s" % "shared fan-out" + "".join("%12d" % row["shared"] for row in rows))
    print("%-24s" % "to ports only" + "".join("%12d" % row["to ports"] for row in rows))
    if arguments.target:
        print()
        for row in rows:
            print(f"{row['folder']}: {row['placed']} placed, {row['placed'] - arguments.target:+d} "
                  f"({100.0 * (row['placed'] - arguments.target) / arguments.target:+.1f}%) against {arguments.target}")


def main():
    parser = argparse.ArgumentParser(description="Settings copies and figures of the lane trial.")
    commands = parser.add_subparsers(dest="command", required=True)

    settings = commands.add_parser("settings", help="write a copy of the layout settings at another lane count")
    settings.add_argument("settings")
    settings.add_argument("--lanes", type=int, required=True)
    settings.add_argument("--floorplan", help="floorplan report whose areas size the outline")
    settings.add_argument("--utilization", type=float, default=53.0)
    settings.add_argument("--lef", help="technology or cell LEF holding the site")
    settings.add_argument("-o", "--output", required=True)

    report = commands.add_parser("report", help="print the trial's figures")
    report.add_argument("folders", nargs="+")
    report.add_argument("--lib", action="append", required=True)
    report.add_argument("--macro", required=True)
    report.add_argument("--target", type=int)

    arguments = parser.parse_args()
    if arguments.command == "settings" and arguments.floorplan and not arguments.lef:
        parser.error("--floorplan needs --lef")
    try:
        if arguments.command == "settings":
            command_settings(arguments)
        else:
            command_report(arguments)
    except TrialError as error:
        print(f"lane_trial: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
