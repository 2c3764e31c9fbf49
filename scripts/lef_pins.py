#!/usr/bin/env python3
# ============================================================================
# lef_pins.py  Pins of two abstract LEFs compared
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def read_pins(path):
    if not path.is_file():
        sys.exit(f"lef pins: no file {path}")
    text = path.read_text(errors="replace")
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if macro is None:
        sys.exit(f"lef pins: {path} holds no complete MACRO")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None,
                      use.group(1) if use else "SIGNAL",
                      tuple(sorted(shapes)))
    if not pins:
        sys.exit(f"lef pins: {path} has no PIN")
    return macro.group(1), size.groups() if size else None, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path)
    parser.add_argument("lef", type=Path)
    args = parser.parse_args()

    reference_name, reference_size, reference = read_pins(args.reference)
    name, size, pins = read_pins(args.lef)
    faults = []
    if name != reference_name:
        faults.append(f"macro {name}, reference {reference_name}")
    if size != reference_size:
        faults.append(f"size {size}, reference {reference_size}")
    for pin in sorted(set(reference) - set(pins)):
        faults.append(f"pin {pin} is gone")
    for pin in sorted(set(pins) - set(reference)):
        faults.append(f"pin {pin} is new")
    for pin in sorted(set(pins) & set(reference)):
        if pins[pin][:2] != reference[pin][:2]:
            faults.append(f"pin {pin} is {pins[pin][:2]}, reference {reference[pin][:2]}")
        elif pins[pin][2] != reference[pin][2]:
            faults.append(f"pin {pin} has other shapes than the reference")

    shapes = sum(len(pin[2]) for pin in pins.values())
    print(f"lef pins: {args.lef} against {args.reference}: {len(pins)} pins, {shapes} shapes")
    for fault in faults[:20]:
        print(f"lef pins: {fault}")
    if faults:
        print(f"lef pins: FAIL, {len(faults)} differences")
        return 1
    print("lef pins: PASS, names, directions, uses, layers and rectangles equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
