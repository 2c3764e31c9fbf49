#!/usr/bin/env python3
# ============================================================================
# layout_faults.py  Damaged layouts that the layout checker must reject
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "check_layout.py")


def component_line(text, pattern):
    match = re.search(r"^\s*- " + pattern + r" .*$", text, re.M)
    if not match:
        raise ValueError(f"no component matches {pattern}")
    return match


def swap_pins(text):
    places = {}
    for name in ("rx0_sample[0]", "rx0_sample[1]"):
        match = re.search(r"^    - " + re.escape(name) + r" \+ NET.*?\+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
        places[name] = (match.start(1), match.end(2), match.group(1) + " " + match.group(2))
    first, second = places["rx0_sample[0]"], places["rx0_sample[1]"]
    head, tail = sorted((first, second))
    return text[:head[0]] + tail[2] + text[head[1]:tail[0]] + head[2] + text[tail[1]:]


def move_macro(text):
    match = component_line(text, r"\S*lane\\\[0\\\]\S* RM_IHPSG13_\S+ \+ FIXED \( (\d+) (\d+) \)")
    line = match.group(0)
    x = re.search(r"FIXED \( (\d+) ", line).group(1)
    return text.replace(line, line.replace(f"FIXED ( {x} ", f"FIXED ( {int(x) + 1000} ", 1))


def turn_macro(text):
    match = component_line(text, r"\S*lane\\\[3\\\]\S* RM_IHPSG13_\S+")
    line = match.group(0)
    return text.replace(line, re.sub(r"\) N ", ") S ", line))


def drop_halo(text):
    match = component_line(text, r"\S*lane\\\[4\\\]\S* RM_IHPSG13_\S+")
    line = match.group(0)
    return text.replace(line, re.sub(r" \+ HALO \d+ \d+ \d+ \d+", "", line))


def stretch_die(text):
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    width = int(match.group(1))
    return text.replace(match.group(0), f"DIEAREA ( 0 0 ) ( {width * 9 // 10} {match.group(2)} ) ;")


def raise_pin(text):
    match = re.search(r"(^    - dec_ready \+ NET.*?\+ LAYER )Metal\d", text, re.M | re.S)
    return text[:match.start()] + match.group(1) + "TopMetal2" + text[match.end():]


def route_high(text):
    match = re.search(r"^    - (\S+) \( (\S+) (\S+) \) .*?\+ USE SIGNAL ;", text, re.M)
    routed = match.group(0).replace("+ USE SIGNAL ;", "+ ROUTED TopMetal1 ( 100000 100000 ) ( 200000 * ) + USE SIGNAL ;")
    return text.replace(match.group(0), routed)


def break_chain(text):
    match = re.search(r" \( (\S+) SCD \)", text)
    return text.replace(match.group(0), "", 1)


def unscan_flop(text):
    match = re.search(r"^(\s*- \S+ )sg13g2_sdfrbpq_1( .*)$", text, re.M)
    return text.replace(match.group(0), match.group(1) + "sg13g2_dfrbpq_1" + match.group(2), 1)


def untie_spare(text):
    match = re.search(r" \( (spare_\w+_nand2_\d+) A \)", text)
    return text.replace(match.group(0), "", 1)


def shrink_core(text):
    rows = re.findall(r"^ROW .*$", text, re.M)
    for row in rows[-20:]:
        text = text.replace(row + "\n", "", 1)
    return text


def grow_die(text):
    return re.sub(r"^set die_width\s+\S+", "set die_width          1935.36", text, flags=re.M)


def reorder_pins(text):
    return text.replace("lappend pins_south clk rst_n", "lappend pins_south rst_n clk")


# name, damaged file (placed, floorplan or settings), damage, check that must fail
CASES = [
    ("swapped south pins", "placed", swap_pins, "pins"),
    ("SRAM moved off the west edge", "placed", move_macro, "macros"),
    ("SRAM turned pins north", "placed", turn_macro, "macros"),
    ("SRAM without a halo", "placed", drop_halo, "halos"),
    ("die no longer 2:1", "placed", stretch_die, "outline"),
    ("pin on TopMetal2", "placed", raise_pin, "pins"),
    ("signal wire on TopMetal1", "placed", route_high, "routing layers"),
    ("scan data pin cut loose", "placed", break_chain, "scan chains"),
    ("flop left without scan", "placed", unscan_flop, "scan chains"),
    ("spare input cut loose", "placed", untie_spare, "spares"),
    ("core cut short at the floorplan", "floorplan", shrink_core, "utilization"),
    ("die grown past the frozen outline", "settings", grow_die, "settings"),
    ("clk and rst_n swapped in the settings", "settings", reorder_pins, "settings"),
]


def run_checker(placed, floorplan, settings):
    result = subprocess.run([sys.executable, CHECKER, placed, "--floorplan", floorplan, "--settings", settings],
                            capture_output=True, text=True)
    failed = {line[6:].split("  ")[0].strip() for line in result.stdout.splitlines() if line.startswith("FAIL")}
    return result.returncode, failed, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Run the layout checker on damaged copies of a layout.")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--work", required=True, help="folder for the damaged copies")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    originals = {"placed": arguments.placed, "floorplan": arguments.floorplan, "settings": arguments.settings}
    status, failed, output = run_checker(arguments.placed, arguments.floorplan, arguments.settings)
    passed = 0
    faults = 0
    if status != 0:
        print("FAIL  the undamaged layout does not pass:")
        print(output)
        faults += 1
    else:
        print("PASS  undamaged layout passes")
        passed += 1

    for name, kind, damage, check in CASES:
        with open(originals[kind]) as handle:
            text = handle.read()
        suffix = os.path.splitext(originals[kind])[1]
        copy = os.path.join(arguments.work, re.sub(r"\W+", "_", name) + suffix)
        with open(copy, "w") as handle:
            handle.write(damage(text))
        files = dict(originals)
        files[kind] = copy
        status, failed, output = run_checker(files["placed"], files["floorplan"], files["settings"])
        if status != 0 and check in failed:
            print(f"PASS  {name}: rejected by {check}")
            passed += 1
        else:
            print(f"FAIL  {name}: exit {status}, failed checks {sorted(failed)}, expected {check}")
            faults += 1

    print(f"{passed} passed, {faults} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
