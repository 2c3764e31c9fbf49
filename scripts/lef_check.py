#!/usr/bin/env python3
# ============================================================================
# lef_check.py  Antenna data and obstructions of the abstract LEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

DIODE = "sg13g2_antennanp"
FREE_LAYERS = ("TopMetal2", "TopVia2")


class LefFailure(Exception):
    pass


def fail(message):
    raise LefFailure(message)


# ============================================================================
# Abstract
# ============================================================================

def read_lef(path):
    if not path.is_file():
        fail(f"no file {path}")
    text = path.read_text(errors="replace")
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if macro is None:
        fail(f"{path} holds no complete MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if size is None:
        fail(f"macro {macro.group(1)} has no SIZE")

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin, re.M))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "gate": re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin),
            "diff": re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin),
            "layers": layers,
        }
    if not pins:
        fail(f"macro {macro.group(1)} has no PIN")

    obstructions = {}
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer:
            obstructions[layer].append(tuple(float(value) for value in words[1:5]))
        elif words:
            fail(f"obstruction line not understood: {line.strip()}")
    return {"name": macro.group(1), "width": float(size.group(1)), "height": float(size.group(2)),
            "pins": pins, "obstructions": obstructions}


# ============================================================================
# Layout
# ============================================================================

def read_def(path):
    """Extent of the wiring on each layer, and the ports whose nets hold a diode."""
    if not path.is_file():
        fail(f"no file {path}")
    units = None
    extent = {}
    ports = set()
    diodes = set()
    section = None
    statement = []
    route_start = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)\s+(?:(\d+)\s+)?"
                             r"(?:\+\s*(?:SHAPE|MASK|STYLE)\s+\w+\s+)*"
                             r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)")
    pin_shape = re.compile(r"\+\s*LAYER\s+(\w+)\s+(?:MASK\s+\d+\s+|SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)*"
                           r"\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*\(\s*([-\d]+)\s+([-\d]+)\s*\)")
    pin_place = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*(\w+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")

    def grow(layer, xs, ys):
        box = extent.setdefault(layer, [min(xs), min(ys), max(xs), max(ys)])
        box[0], box[1] = min(box[0], *xs), min(box[1], *ys)
        box[2], box[3] = max(box[2], *xs), max(box[3], *ys)

    def take(text):
        if section == "COMPONENTS":
            words = text.split()
            if len(words) > 2 and words[0] == "-" and words[2] == DIODE:
                diodes.add(words[1])
            return
        if section == "PINS":
            places = pin_place.findall(text)
            for layer, x0, y0, x1, y1 in pin_shape.findall(text):
                for x, y, orientation in places or [(0, 0, "N")]:
                    x, y = int(x), int(y)
                    if orientation == "N":
                        grow(layer, [x + int(x0), x + int(x1)], [y + int(y0), y + int(y1)])
                    else:
                        grow(layer, [x], [y])
            return
        if section in ("NETS", "SPECIALNETS"):
            for match in route_start.finditer(text):
                half = int(match.group(2) or 0) // 2
                xs, ys = [], []
                last = (None, None)
                for x, y in point.findall(match.group(3)):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    xs += [x - half, x + half]
                    ys += [y - half, y + half]
                grow(match.group(1), xs, ys)
            if section == "NETS":
                members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                if any(instance in diodes for instance, _ in members):
                    ports.update(pin for instance, pin in members if instance == "PIN")

    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    take(" ".join(statement))
                    statement = []
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not extent:
        fail(f"{path} has no routed wires")
    return {layer: [value / units for value in box] for layer, box in extent.items()}, ports


# ============================================================================
# Checks
# ============================================================================

def covered(rects, box):
    """Whether the union of rects covers box, on a grid of their edges."""
    xs = sorted({box[0], box[2], *(value for rect in rects for value in (rect[0], rect[2]) if box[0] < value < box[2])})
    ys = sorted({box[1], box[3], *(value for rect in rects for value in (rect[1], rect[3]) if box[1] < value < box[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def check(lef, extent, diode_nets):
    findings = []
    lines = []
    pins = lef["pins"]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    inputs = [name for name, pin in signal.items() if pin["direction"] == "INPUT"]
    outputs = [name for name, pin in signal.items() if pin["direction"] == "OUTPUT"]
    others = [name for name, pin in signal.items() if pin["direction"] not in ("INPUT", "OUTPUT")]
    if others:
        findings.append(f"signal pins neither input nor output: {' '.join(sorted(others)[:5])}")

    # Antenna data of the pins
    bare_inputs = [name for name in inputs if not signal[name]["gate"]]
    diodes = [name for name in inputs if name in diode_nets]
    unshielded = [name for name in bare_inputs if name not in diode_nets]
    bare_outputs = [name for name in outputs if not signal[name]["diff"]]
    lines.append(f"inputs   {len(inputs):5d}  with ANTENNAGATEAREA {len(inputs) - len(bare_inputs):5d}"
                 f"  with a diode on the net {len(diodes):5d}")
    lines.append(f"outputs  {len(outputs):5d}  with ANTENNADIFFAREA {len(outputs) - len(bare_outputs):5d}")
    if unshielded:
        findings.append(f"{len(unshielded)} inputs have neither ANTENNAGATEAREA nor a diode on their net: "
                        f"{' '.join(sorted(unshielded)[:5])}")
    if bare_outputs:
        findings.append(f"{len(bare_outputs)} outputs have no ANTENNADIFFAREA: {' '.join(sorted(bare_outputs)[:5])}")

    # Obstructions over the layers in use
    obstructions = lef["obstructions"]
    metals = sorted(layer for layer in extent if not re.match(r"(?i).*via", layer))
    for layer in metals:
        rects = obstructions.get(layer, [])
        box = extent[layer]
        state = "covered" if rects and covered(rects, box) else "open"
        lines.append(f"layer {layer:10s} wires {box[0]:8.2f} {box[1]:8.2f} {box[2]:8.2f} {box[3]:8.2f}"
                     f"  obstruction rects {len(rects):4d}  {state}")
        if state != "covered":
            findings.append(f"the obstructions on {layer} leave part of the block's wiring open")
    for layer in FREE_LAYERS:
        if layer in extent:
            findings.append(f"the block routes on {layer}, which the level above owns")
        if layer in obstructions:
            findings.append(f"{layer} is obstructed, but must be left free")
        holders = [name for name, pin in pins.items() if layer in pin["layers"]]
        if holders:
            findings.append(f"pins on {layer}: {' '.join(sorted(holders)[:5])}")
    unused = sorted(set(obstructions) - set(extent))
    if unused:
        lines.append(f"obstructed layers without wires: {' '.join(unused)}")
    return lines, findings


def main():
    parser = argparse.ArgumentParser(description="Antenna data and obstructions of an abstract LEF")
    parser.add_argument("lef", type=Path)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="routed DEF of the block")
    args = parser.parse_args()
    try:
        lef = read_lef(args.lef)
        extent, diode_nets = read_def(args.layout)
        lines, findings = check(lef, extent, diode_nets)
    except LefFailure as error:
        print(f"LEF FAIL: {error}")
        return 1
    print(f"{lef['name']} {lef['width']} x {lef['height']} um, {len(lef['pins'])} pins")
    print(*lines, sep="\n")
    for finding in findings:
        print(f"LEF FAIL: {finding}")
    if not findings:
        print("LEF PASS")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
