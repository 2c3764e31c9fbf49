#!/usr/bin/env python3
# ============================================================================
# check_layout.py  Placed design against floorplan and scan targets
# ============================================================================

import argparse
import re
import subprocess
import sys
from collections import defaultdict

# ============================================================================
# Targets
# ============================================================================

FROZEN_DIE_UM = (1890.0, 945.0)
FROZEN_CORE_UM = (12.96, 7.56, 1876.80, 937.44)
DIE_ASPECT = 2.0
DIE_ASPECT_TOLERANCE = 0.001
CORE_ASPECT_TOLERANCE = 0.01
LANES = 5
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MIN_HALO_UM = 5.0
TOP_SIGNAL_LAYER = "Metal5"
TRACK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRACK_PITCH_X_UM = 0.48
TRACK_PITCH_Y_UM = 0.42
CORE_CLOCK = "clk"
RING_CLOCK = "ring_clk"
CORE_CHAINS = 7
SCAN_ENABLE = "scan_en"

SPARE_NAME = re.compile(r"spare_([a-z]+[0-9]+[a-z]?)_([a-z0-9]+)_([0-9]+)$")
SPARE_SHARE_PCT = (0.8, 1.5)
SPARE_KINDS = {
    "inverter": r"sg13g2_inv_",
    "nand2": r"sg13g2_nand2_",
    "nor2": r"sg13g2_nor2_",
    "and-or-invert": r"sg13g2_a21oi_",
    "or-and-invert": r"sg13g2_o21ai_",
    "mux2": r"sg13g2_mux2_",
    "buffer": r"sg13g2_buf_",
    "scan flop": r"sg13g2_sdf",
}
TIE_MASTER = re.compile(r"sg13g2_tie(lo|hi)$")
FILLER_MASTER = re.compile(r"sg13g2_(fill|decap)_")


def line_ports(line):
    return [f"rx{line}_sample", f"rx{line}_valid", f"tx{line}_sample", f"tx{line}_valid"]


PINS_BY_EDGE = {
    "south": [port for line in (0, 1, 2) for port in line_ports(line)]
    + ["clk", "rst_n"]
    + [port for line in (3, 4, 5) for port in line_ports(line)]
    + ["sym_line", "sym_data", "sym_valid", "sym_ready",
       "dec_line", "dec_data", "dec_valid", "dec_ready"],
    "west": ["ring_clk", "ring_rst_n", "ring_in_data", "ring_in_frame",
             "ring_out_data", "ring_out_frame"],
    "east": ["scan_en", "scan_mode", "scan_in", "scan_out"],
}

SETTINGS = ["die_width", "die_height", "die_aspect", "lanes", "sram_master", "sram_orientation",
            "macro_halo_x", "macro_halo_y", "signal_layers", "track_layers",
            "track_pitch_x", "track_pitch_y", "pins_south", "pins_west", "pins_east",
            "pin_layer_vertical", "pin_layer_horizontal", "scan_chains_core",
            "scan_core_clock", "scan_ring_clock", "lef_files"]

# ============================================================================
# Readers
# ============================================================================


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(
        f"puts \"{name}\\t[set {name}]\"\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lefs(paths):
    layers = []
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": pins,
                "block": bool(re.search(r"CLASS BLOCK", body)),
            }
    return layers, macros, sites


def statements(lines):
    """Statements of a DEF section, each a list of tokens ending before ';'."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = {"rows": [], "tracks": [], "components": {}, "pins": {}, "nets": {}, "regions": {},
              "routed_layers": defaultdict(set)}
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        head = line.split(" ", 1)[0] if line else ""
        if head == "UNITS":
            design["dbu"] = int(line.split()[3])
        elif head == "DIEAREA":
            numbers = list(map(int, re.findall(r"-?\d+", line)))
            design["die"] = numbers[:4]
        elif head == "ROW":
            fields = line.split()
            design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11]), fields[2]))
        elif head == "TRACKS":
            fields = line.split()
            design["tracks"].append((fields[1], int(fields[2]), int(fields[4]), int(fields[6]), fields[8]))
        elif head in ("COMPONENTS", "PINS", "NETS", "REGIONS"):
            end = lines.index(f"END {head}", index)
            sections[head] = lines[index + 1:end]
            index = end
        index += 1

    for tokens in statements(sections.get("REGIONS", [])):
        if tokens and tokens[0] == "-":
            numbers = [int(token) for token in tokens[2:] if re.fullmatch(r"-?\d+", token)]
            design["regions"][tokens[1]] = tuple(numbers[:4])

    for tokens in statements(sections.get("COMPONENTS", [])):
        if not tokens or tokens[0] != "-":
            continue
        component = {"master": tokens[2], "status": None, "location": None, "orient": None, "halo": None}
        for position, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[position + 1] == "(":
                component["status"] = token
                component["location"] = (int(tokens[position + 2]), int(tokens[position + 3]))
                component["orient"] = tokens[position + 5]
            elif token == "HALO":
                component["halo"] = tuple(int(value) for value in tokens[position + 1:position + 5])
        design["components"][tokens[1]] = component

    for tokens in statements(sections.get("PINS", [])):
        if not tokens or tokens[0] != "-":
            continue
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "rects": [], "location": None}
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "NET":
                pin["net"] = tokens[position + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[position + 1]
            elif token == "USE":
                pin["use"] = tokens[position + 1]
            elif token == "LAYER":
                pin["layers"].append(tokens[position + 1])
                numbers = [int(tokens[position + offset]) for offset in (3, 4, 7, 8)]
                pin["rects"].append(numbers)
            elif token in ("PLACED", "FIXED") and tokens[position + 1] == "(":
                pin["location"] = (int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5])
            position += 1
        design["pins"][tokens[1]] = pin

    for tokens in statements(sections.get("NETS", [])):
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        connections = []
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            connections.append((tokens[position + 1], tokens[position + 2]))
            position += 4
        for layer_position, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "NEW") and layer_position + 1 < len(tokens):
                design["routed_layers"][tokens[layer_position + 1]].add(name)
        design["nets"][name] = connections
    return design


# ============================================================================
# Helpers
# ============================================================================


def core_box(design):
    """Bounding box of the rows, which cutting round the macros leaves whole."""
    rows = design["rows"]
    height = round(design["sites"][rows[0][4]][1] * design["dbu"])
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + height)


def lane_of(name):
    match = re.search(r"lane[^0-9./]*([0-9]+)", name)
    return int(match.group(1)) if match else None


def expand(names, pins):
    bits = []
    for name in names:
        if name in pins:
            bits.append(name)
            continue
        indexed = sorted((int(match.group(1)), pin) for pin in pins
                         for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if match)
        if not indexed:
            bits.append(f"{name}?")
        bits.extend(pin for _, pin in indexed)
    return bits


def tcl_list(value):
    return value.split()


class Report:
    def __init__(self):
        self.results = []

    def check(self, name, faults, note=""):
        self.results.append((name, faults))
        state = "PASS" if not faults else "FAIL"
        print(f"{state:5s} {name}{'  ' + note if note else ''}")
        for fault in faults[:12]:
            print(f"      {fault}")
        if len(faults) > 12:
            print(f"      ... {len(faults) - 12} more")

    def failed(self):
        return sum(1 for _, faults in self.results if faults)


# ============================================================================
# Netlist tracing
# ============================================================================


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of_net = defaultdict(list)
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_of_net[net].append(pin)
                    continue
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.macros.get(self.design["components"][instance]["master"], {"pins": {}})

    def direction(self, instance, pin):
        return self.master(instance)["pins"].get(pin, {}).get("direction", "INOUT")

    def signal_pins(self, instance, direction):
        return [pin for pin, data in self.master(instance)["pins"].items()
                if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]

    def is_repeater(self, instance):
        return (len(self.signal_pins(instance, "INPUT")) == 1 and
                len(self.signal_pins(instance, "OUTPUT")) == 1 and
                not self.master(instance)["block"])

    def source(self, instance, pin, through_gates=False):
        """Port or instance behind a pin, through buffers, inverters and clock gates."""
        for _ in range(64):
            net = self.net_of.get((instance, pin))
            if net is None:
                return ("none", None)
            for port in self.port_of_net.get(net, []):
                if self.design["pins"][port]["direction"] == "INPUT":
                    return ("port", port)
            if net not in self.driver:
                return ("none", None)
            instance, out_pin = self.driver[net]
            if through_gates and out_pin == "GCLK":
                pin = "CLK"
            elif self.is_repeater(instance):
                pin = self.signal_pins(instance, "INPUT")[0]
            else:
                return ("instance", instance)
        return ("none", None)

    def next_scan_pins(self, net):
        """Scan data pins and output ports reached from a net through repeaters."""
        found = []
        ports = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            ports.extend(port for port in self.port_of_net.get(current, [])
                         if self.design["pins"][port]["direction"] == "OUTPUT")
            for instance, pin in self.loads.get(current, []):
                if pin == "SCD":
                    found.append(instance)
                elif self.is_repeater(instance):
                    output = self.signal_pins(instance, "OUTPUT")[0]
                    if (instance, output) in self.net_of:
                        pending.append(self.net_of[(instance, output)])
        return found, ports


# ============================================================================
# Checks
# ============================================================================


def check_settings(report, settings):
    faults = []
    if (float(settings["die_width"]), float(settings["die_height"])) != FROZEN_DIE_UM:
        faults.append(f"die {settings['die_width']} x {settings['die_height']}, frozen outline {FROZEN_DIE_UM}")
    if float(settings["die_aspect"]) != DIE_ASPECT:
        faults.append(f"die_aspect {settings['die_aspect']}, target {DIE_ASPECT}")
    if int(settings["lanes"]) != LANES:
        faults.append(f"lanes {settings['lanes']}, target {LANES}")
    if settings["sram_master"] != SRAM_MASTER:
        faults.append(f"sram_master {settings['sram_master']}")
    if settings["sram_orientation"] not in ("R0", "MY"):
        faults.append(f"sram_orientation {settings['sram_orientation']} turns the SRAM pins away from the south")
    for edge, ports in PINS_BY_EDGE.items():
        if tcl_list(settings[f"pins_{edge}"]) != ports:
            faults.append(f"pins_{edge} is not the interface order")
    top = settings["signal_layers"].split("-")[-1]
    if top != TOP_SIGNAL_LAYER:
        faults.append(f"signal_layers {settings['signal_layers']} ends on {top}, not {TOP_SIGNAL_LAYER}")
    if tcl_list(settings["track_layers"]) != TRACK_LAYERS:
        faults.append(f"track_layers {settings['track_layers']}")
    if float(settings["track_pitch_x"]) != TRACK_PITCH_X_UM or float(settings["track_pitch_y"]) != TRACK_PITCH_Y_UM:
        faults.append(f"track pitches {settings['track_pitch_x']} x {settings['track_pitch_y']}")
    if int(settings["scan_chains_core"]) != CORE_CHAINS:
        faults.append(f"scan_chains_core {settings['scan_chains_core']}, target {CORE_CHAINS}")
    if settings["scan_core_clock"] != CORE_CLOCK or settings["scan_ring_clock"] != RING_CLOCK:
        faults.append("scan clocks differ from clk and ring_clk")
    report.check("settings", faults)


def check_outline(report, design):
    faults = []
    llx, lly, urx, ury = design["die"]
    width, height = urx - llx, ury - lly
    if width <= height:
        faults.append(f"die {width} x {height}: the long edge is not south")
    if abs(width / height - DIE_ASPECT) > DIE_ASPECT * DIE_ASPECT_TOLERANCE:
        faults.append(f"die aspect {width / height:.4f}, target {DIE_ASPECT}")
    core = core_box(design)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if abs(core_width / core_height - DIE_ASPECT) > DIE_ASPECT * CORE_ASPECT_TOLERANCE:
        faults.append(f"core aspect {core_width / core_height:.4f}, target {DIE_ASPECT}")
    dbu = design["dbu"]
    report.check("outline", faults, f"die {width / dbu:.2f} x {height / dbu:.2f} um, "
                 f"core {core_width / dbu:.2f} x {core_height / dbu:.2f} um")


def utilization(design, macros):
    dbu = design["dbu"]
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    area = sum(macros[component["master"]]["width"] * macros[component["master"]]["height"]
               for component in design["components"].values() if component["master"] in macros)
    return 100.0 * area / core_area


def check_utilization(report, floorplan, placed, macros):
    faults = []
    start = utilization(floorplan, macros)
    dbu = floorplan["dbu"]
    die = tuple(round(value / dbu, 2) for value in floorplan["die"])
    core = tuple(round(value / dbu, 2) for value in core_box(floorplan))
    if die != (0.0, 0.0) + FROZEN_DIE_UM:
        faults.append(f"die {die} differs from the frozen outline {FROZEN_DIE_UM}")
    if core != FROZEN_CORE_UM:
        faults.append(f"core {core} differs from the frozen core {FROZEN_CORE_UM}")
    if core_box(floorplan) != core_box(placed) or floorplan["die"] != placed["die"]:
        faults.append("placed die or core differs from the floorplan")
    report.check("utilization", faults,
                 f"floorplan {start:.2f} %, placed {utilization(placed, macros):.2f} %")


def sram_list(design):
    return {name: component for name, component in design["components"].items()
            if component["master"] == SRAM_MASTER}


def check_macros(report, design, macros):
    faults = []
    dbu = design["dbu"]
    core = core_box(design)
    master = macros[SRAM_MASTER]
    width, height = round(master["width"] * dbu), round(master["height"] * dbu)
    srams = sram_list(design)
    by_lane = {}
    for name, component in srams.items():
        lane = lane_of(name)
        if lane is None or lane in by_lane:
            faults.append(f"{name}: no lane index, or a second SRAM for its lane")
            continue
        by_lane[lane] = (name, component)
    if sorted(by_lane) != list(range(LANES)):
        faults.append(f"lanes {sorted(by_lane)}, expected 0 to {LANES - 1}")
        report.check("macros", faults)
        return

    signal_y = [rect[1] for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                for rect in pin["rects"]]
    if max(signal_y) > 1.0:
        faults.append("the SRAM LEF has signal pins away from its bottom edge")

    tiers = (LANES + 1) // 2
    boxes = []
    for lane, (name, component) in sorted(by_lane.items()):
        x, y = component["location"]
        if component["status"] != "FIXED":
            faults.append(f"lane {lane} SRAM is {component['status']}, not FIXED")
        if component["orient"] not in ("N", "FN"):
            faults.append(f"lane {lane} SRAM is turned {component['orient']}: pins do not face south")
        if x % 5 or y % 5:
            faults.append(f"lane {lane} SRAM at ({x}, {y}) is off the manufacturing grid")
        if lane < tiers:
            if x != core[0]:
                faults.append(f"lane {lane} SRAM x {x / dbu} is not flush with the west core edge {core[0] / dbu}")
        elif x + width != core[2]:
            faults.append(f"lane {lane} SRAM right edge {(x + width) / dbu} is not flush with the east core edge {core[2] / dbu}")
        boxes.append((lane, x, y, x + width, y + height))

    y_of = {box[0]: box[2] for box in boxes}
    for lane in (tiers - 1, tiers):
        if y_of[lane] + height != core[3]:
            faults.append(f"lane {lane} SRAM top {(y_of[lane] + height) / dbu} is not flush with the north core edge")
    for lane in range(tiers - 1):
        if not y_of[lane] < y_of[lane + 1]:
            faults.append(f"west column: lane {lane + 1} is not above lane {lane}")
    for lane in range(tiers, LANES - 1):
        if not y_of[lane] > y_of[lane + 1]:
            faults.append(f"east column: lane {lane + 1} is not below lane {lane}")
    for lane in range(tiers):
        partner = 2 * tiers - 1 - lane
        if partner < LANES and y_of[lane] != y_of[partner]:
            faults.append(f"lanes {lane} and {partner} are not on one tier")
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]:
                faults.append(f"SRAMs of lanes {first[0]} and {second[0]} overlap")
    report.check("macros", faults, f"{len(srams)} SRAMs")


def check_halos(report, design, macros, settings):
    faults = []
    dbu = design["dbu"]
    need_x = max(MIN_HALO_UM, float(settings["macro_halo_x"])) * dbu
    need_y = max(MIN_HALO_UM, float(settings["macro_halo_y"])) * dbu
    keepouts = []
    for name, component in sram_list(design).items():
        halo = component["halo"]
        if halo is None:
            faults.append(f"{name} has no halo")
            continue
        left, bottom, right, top = halo
        if min(left, right) < need_x - 1 or min(bottom, top) < need_y - 1:
            faults.append(f"{name} halo {halo} is under {need_x:.0f} x {need_y:.0f}")
        master = macros[component["master"]]
        x, y = component["location"]
        keepouts.append((name, x - left, y - bottom,
                         x + round(master["width"] * dbu) + right, y + round(master["height"] * dbu) + top))
    intruders = 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["block"] or component["location"] is None:
            continue
        x, y = component["location"]
        box = (x, y, x + round(master["width"] * dbu), y + round(master["height"] * dbu))
        for macro, x1, y1, x2, y2 in keepouts:
            if box[0] < x2 and x1 < box[2] and box[1] < y2 and y1 < box[3]:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{name} lies in the keep-out of {macro}")
    if intruders > 5:
        faults.append(f"{intruders} cells in keep-outs in all")
    report.check("halos", faults)


def pin_box(pin):
    x, y, _ = pin["location"]
    rect = pin["rects"][0]
    return (x + rect[0], y + rect[1], x + rect[2], y + rect[3])


def check_pins(report, design, layers):
    faults = []
    llx, lly, urx, ury = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    allowed = set(layers[:layers.index(TOP_SIGNAL_LAYER) + 1])
    listed = set()
    for edge, ports in PINS_BY_EDGE.items():
        bits = expand(ports, pins)
        missing = [bit for bit in bits if bit.endswith("?")]
        if missing:
            faults.append(f"{edge}: no ports {missing}")
            continue
        listed.update(bits)
        places = []
        for bit in bits:
            pin = pins[bit]
            if pin["location"] is None:
                faults.append(f"{bit} is not placed")
                continue
            box = pin_box(pin)
            side = ("west" if box[0] == llx else "east" if box[2] == urx else
                    "south" if box[1] == lly else "north" if box[3] == ury else "inside")
            if side != edge:
                faults.append(f"{bit} is on the {side} edge, not {edge}")
            for layer in pin["layers"]:
                if layer not in allowed:
                    faults.append(f"{bit} is on {layer}")
            places.append((bit, box[0] if edge == "south" else box[1]))
        for (first, first_place), (second, second_place) in zip(places, places[1:]):
            if not first_place < second_place:
                faults.append(f"{edge}: {second} does not follow {first}")
    for name in sorted(set(pins) - listed):
        faults.append(f"{name} is in no edge list")
    report.check("pins", faults, f"{len(listed)} signal pins")


def check_tracks(report, design):
    faults = []
    dbu = design["dbu"]
    for layer in TRACK_LAYERS:
        grids = [track for track in design["tracks"] if track[4] == layer]
        x_steps = sorted(track[3] for track in grids if track[0] == "X")
        y_steps = sorted(track[3] for track in grids if track[0] == "Y")
        if x_steps != [round(TRACK_PITCH_X_UM * dbu)] or y_steps != [round(TRACK_PITCH_Y_UM * dbu)]:
            faults.append(f"{layer}: x steps {x_steps}, y steps {y_steps}")
    report.check("tracks", faults)


def check_routing_layers(report, design, layers):
    faults = []
    allowed = set(layers[:layers.index(TOP_SIGNAL_LAYER) + 1])
    for layer, nets in design["routed_layers"].items():
        if layer in layers and layer not in allowed:
            faults.append(f"{len(nets)} signal nets are routed on {layer}, such as {sorted(nets)[0]}")
    report.check("routing layers", faults)


def check_chains(report, design, macros):
    netlist = Netlist(design, macros)
    faults = []
    scan_flops = {name for name, component in design["components"].items()
                  if {"SCD", "SCE"} <= set(macros.get(component["master"], {"pins": {}})["pins"])
                  and not SPARE_NAME.match(name)}
    plain_flops = [name for name, component in design["components"].items()
                   if re.match(r"sg13g2_df", component["master"])]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops have no scan, such as {plain_flops[0]}")

    clock_of = {}
    for flop in scan_flops:
        kind, root = netlist.source(flop, "CLK", through_gates=True)
        clock_of[flop] = root if kind == "port" else None

    chains = []
    for index in range(CORE_CHAINS + 1):
        start = f"scan_in[{index}]"
        net = next((net for net, ports in netlist.port_of_net.items() if start in ports), None)
        chain = []
        ended = None
        while net is not None:
            flops, ports = netlist.next_scan_pins(net)
            outputs = [port for port in ports if port.startswith("scan_out")]
            if flops and outputs:
                faults.append(f"chain {index}: net {net} reaches both a scan data pin and {outputs}")
            if len(flops) > 1:
                faults.append(f"chain {index}: net {net} fans out to {len(flops)} scan data pins")
            if not flops:
                ended = [port for port in ports if port.startswith("scan_out")]
                break
            flop = flops[0]
            if flop in chain or len(chain) > len(scan_flops):
                faults.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            net = netlist.net_of.get((flop, "Q"))
        if ended != [f"scan_out[{index}]"]:
            faults.append(f"chain {index} from {start} ends at {ended}, not scan_out[{index}]")
        chains.append(chain)

    seen = defaultdict(int)
    for chain in chains:
        for flop in chain:
            seen[flop] += 1
    off_chain = sorted(scan_flops - set(seen))
    twice = sorted(flop for flop, count in seen.items() if count > 1)
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    if twice:
        faults.append(f"{len(twice)} scan flops are on two chains, such as {twice[0]}")

    core_lengths = [len(chain) for chain in chains[:CORE_CHAINS]]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"clk chains are unbalanced: {core_lengths}")
    for index, chain in enumerate(chains):
        clock = CORE_CLOCK if index < CORE_CHAINS else RING_CLOCK
        strays = [flop for flop in chain if clock_of.get(flop) != clock]
        if strays:
            faults.append(f"chain {index} holds {len(strays)} flops not clocked by {clock}, such as {strays[0]}")
        if chain:
            last = chain[-1]
            kind, source = netlist.source(last, "D")
            if kind == "instance" and source in clock_of and clock_of[source] != clock_of.get(last):
                faults.append(f"chain {index} ends on {last}, the first stage of a synchronizer")
            if kind == "instance" and re.match(r"sg13g2_tie", design["components"][source]["master"]):
                faults.append(f"chain {index} ends on {last}, whose data is a constant")

    enables = 0
    for flop in scan_flops:
        if netlist.source(flop, "SCE") != ("port", SCAN_ENABLE):
            enables += 1
            if enables <= 3:
                faults.append(f"{flop}/SCE is not driven from {SCAN_ENABLE}")
    if enables > 3:
        faults.append(f"{enables} SCE pins in all are not driven from {SCAN_ENABLE}")
    report.check("scan chains", faults,
                 "lengths " + " ".join(str(len(chain)) for chain in chains) + f", {len(scan_flops)} scan flops")


def check_spares(report, design, macros, eco=False):
    netlist = Netlist(design, macros)
    faults = []
    dbu = design["dbu"]
    groups = defaultdict(list)
    cells = 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["block"] or FILLER_MASTER.match(component["master"]):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            if name.startswith("spare_"):
                faults.append(f"{name} does not follow spare_<group>_<cell>_<index>")
            cells += 1
            continue
        groups[match.group(1)].append(name)
    if not groups:
        report.check("spares", ["no spare cells"])
        return

    # After a metal-only ECO, the spares that it wired are counted as used,
    # and a renamed spare flop leaves its group.
    by_master = defaultdict(int)
    spares = 0
    used = 0
    for group, names in sorted(groups.items()):
        masters = [design["components"][name]["master"] for name in names]
        for kind, pattern in SPARE_KINDS.items():
            if not any(re.match(pattern, master) for master in masters) and not (eco and kind == "scan flop"):
                faults.append(f"group {group} has no {kind}")
        for name, master in zip(names, masters):
            by_master[master] += 1
            if design["components"][name]["status"] != "FIXED":
                faults.append(f"{name} is {design['components'][name]['status']}, not held in place")
            if TIE_MASTER.match(master):
                for pin in netlist.signal_pins(name, "OUTPUT"):
                    net = netlist.net_of.get((name, pin))
                    strangers = [load for load, _ in netlist.loads.get(net, []) if not SPARE_NAME.match(load)]
                    if strangers:
                        faults.append(f"tie {name} of the spares also drives {strangers[0]}")
                continue
            spares += 1
            if eco and any((name, pin) in netlist.net_of for pin in netlist.signal_pins(name, "OUTPUT")):
                used += 1
                continue
            for pin in netlist.signal_pins(name, "INPUT"):
                net = netlist.net_of.get((name, pin))
                driver = netlist.driver.get(net)
                if driver is None or not TIE_MASTER.match(design["components"][driver[0]]["master"]):
                    faults.append(f"{name}/{pin} is not tied ({net or 'open'})")
            for pin in netlist.signal_pins(name, "OUTPUT"):
                if (name, pin) in netlist.net_of:
                    faults.append(f"{name}/{pin} is wired to {netlist.net_of[(name, pin)]}, not left open")

    share = 100.0 * spares / cells
    if not SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1]:
        faults.append(f"{spares} spares are {share:.2f} % of {cells} cells, outside "
                      f"{SPARE_SHARE_PCT[0]} to {SPARE_SHARE_PCT[1]} %")

    # Spread: every lane band and the periphery below the bands hold a group
    def inside(name, box):
        x, y = design["components"][name]["location"]
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    bands = {name: box for name, box in design["regions"].items() if name.startswith("lane_band_")}
    if len(bands) != LANES:
        faults.append(f"{len(bands)} lane band regions in the DEF, expected {LANES}")
    core = core_box(design)
    below = (core[0], core[1], core[2], min([box[1] for box in bands.values()] or [core[3]]))
    for band, box in sorted(bands.items()) + [("periphery", below)]:
        held = [group for group, names in groups.items() if all(inside(name, box) for name in names)]
        if not held:
            faults.append(f"{band} holds no whole spare group")

    kinds = ", ".join(f"{master} {count}" for master, count in sorted(by_master.items()))
    wired = f", {used} of them wired by the ECO" if eco else ""
    report.check("spares", faults, f"{len(groups)} groups, {spares} spares{wired} and "
                 f"{sum(by_master.values()) - spares} ties beside {cells} placed cells ({share:.2f} %): {kinds}")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Check the placed kadina_cap against its floorplan and scan targets.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--eco", action="store_true", help="the routed DEF of a metal-only ECO on the spares")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        layers, macros, sites = read_lefs(tcl_list(settings["lef_files"]))
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        floorplan["sites"] = placed["sites"] = sites
        if arguments.eco and not placed["regions"]:
            placed["regions"] = floorplan["regions"]
    except (OSError, subprocess.CalledProcessError, ValueError, KeyError) as error:
        print(f"FAIL  inputs  {error}")
        print("0 passed, 1 failed")
        return 1

    checks = [
        ("settings", lambda: check_settings(report, settings)),
        ("outline", lambda: check_outline(report, placed)),
        ("utilization", lambda: check_utilization(report, floorplan, placed, macros)),
        ("macros", lambda: check_macros(report, placed, macros)),
        ("halos", lambda: check_halos(report, placed, macros, settings)),
        ("pins", lambda: check_pins(report, placed, layers)),
        ("tracks", lambda: check_tracks(report, placed)),
        ("routing layers", lambda: check_routing_layers(report, placed, layers)),
        ("scan chains", lambda: check_chains(report, placed, macros)),
        ("spares", lambda: check_spares(report, placed, macros, arguments.eco)),
    ]
    for name, check in checks:
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError, ZeroDivisionError, StopIteration) as error:
            report.check(name, [f"could not run: {error!r}"])

    failed = report.failed()
    print(f"{len(report.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
