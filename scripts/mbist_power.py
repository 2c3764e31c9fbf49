#!/usr/bin/env python3
# ============================================================================
# mbist_power.py  SRAM power and IR drop of the memory test
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BENCH_TOP = "mbist_power_tb"
SCOPE = "mbist_power_tb.dut"
TICKS_PER_NS = 1000
SUPPLY_NETS = ("VDD", "VSS")

# Share of the window in which every SRAM must be in BIST, and in which
# one of its two ports must be enabled (March C- accesses a port each cycle)
BIST_SHARE_LEAST = 0.999
ACCESS_SHARE_LEAST = 0.99
PIN_SHARE_LEAST = 0.95
SOURCE_SIZE_UM = 4.0

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEF_FILES = [
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef",
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    KIT / "sg13g2_sram" / "lef" / f"{SRAM}.lef",
]
LIBERTY_FILES = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib",
]
TCL_SCRIPT = Path(__file__).with_suffix(".tcl")

# Clock pins of the SRAM and the prefixes of their strobes, in the order of
# the testbench's state counts. A state is {MEN, WEN, REN}.
CLOCK_PORTS = (("A_CLK", "A_"), ("B_CLK", "B_"), ("A_BIST_CLK", "A_BIST_"), ("B_BIST_CLK", "B_BIST_"))
STROBES = ("MEN", "WEN", "REN")


class PowerFailure(Exception):
    pass


def fail(message):
    raise PowerFailure(message)


def run_logged(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def read_figures(path):
    figures = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


# ============================================================================
# Netlist runs
# ============================================================================

def write_file_list(args, folder):
    cells = KIT / "sg13g2_stdcell" / "verilog"
    memories = KIT / "sg13g2_sram" / "verilog"
    path = folder / "mbist.f"
    path.write_text("\n".join([
        str(args.netlist),
        str(memories / f"{SRAM}.v"),
        str(memories / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        f"-v {cells / 'sg13g2_stdcell.v'}",
        f"-v {cells / 'sg13g2_udp.v'}",
        str(args.bench),
    ]) + "\n")
    return path


def simulate(args, folder, name, extra):
    files = write_file_list(args, folder)
    command = shlex.split(args.simulator.format(top=BENCH_TOP)) + [
        "-f", str(files), f"+period_ns={args.period_ns}"] + extra
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    log = folder / f"{name}.log"
    status = run_logged(command, log)
    return status, log, log.read_text(errors="replace").splitlines()


def bench_reason(lines):
    for line in lines:
        if line.startswith("BENCH ERROR"):
            return line.split(": ", 1)[-1]
    for line in reversed(lines):
        if line.startswith("BENCH FAIL"):
            return line
    return lines[-1] if lines else "no output"


def read_window(figures, source):
    edges = []
    for key in ("mbist_from_ns", "mbist_to_ns"):
        if key not in figures:
            fail(f"no FIGURE {key} in {source}")
        try:
            edges.append(round(float(figures[key]) * TICKS_PER_NS))
        except ValueError:
            fail(f"FIGURE {key} in {source} is not a number: {figures[key]}")
    if not 0 <= edges[0] < edges[1]:
        fail(f"the window runs from {edges[0]} to {edges[1]} ps")
    return tuple(edges)


def test_run(args, folder):
    status, log, lines = simulate(args, folder, "mbist", [])
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"the memory test run failed (exit {status}): {bench_reason(lines)}, see {log}")
    return read_window(read_figures(log), log)


def activity_run(args, folder, window, own_window):
    start, end = window
    saif = folder / "mbist.saif"
    saif.unlink(missing_ok=True)
    activity = args.activity_options.format(saif=saif, scope=SCOPE, **{"from": start})
    status, log, lines = simulate(args, folder, "mbist_activity", shlex.split(activity) + [
        f"+stop_ns={end / TICKS_PER_NS:.3f}", f"+states_from_ns={start / TICKS_PER_NS:.3f}",
        f"+states_to_ns={end / TICKS_PER_NS:.3f}"])
    # The bench's own lines of the closing time step may follow the stop.
    if status != 0 or "BENCH STOPPED" not in (line.strip() for line in lines):
        fail(f"the activity run did not stop at the window's end (exit {status}): {bench_reason(lines)}, see {log}")
    figures = read_figures(log)
    stopped = round(float(figures.get("stopped_ns", "nan")) * TICKS_PER_NS) if "stopped_ns" in figures else None
    if stopped != end:
        fail(f"the activity run stopped at {stopped} ps, not at {end} ps")
    if own_window and read_window({**figures, "mbist_to_ns": str(end / TICKS_PER_NS)}, log) != window:
        fail(f"the activity run moved the window's start, see {log}")
    if not saif.is_file():
        fail(f"the activity run wrote no activity file {saif}")
    states = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["STATES"] and len(words) == 35:
            name = re.sub(r"^" + re.escape(SCOPE) + r"\.|\.u_states$", "", words[1].replace("\\", ""))
            counts = [int(word) for word in words[3:]]
            states[name] = {"unknown": int(words[2]), "counts": [counts[port * 8:port * 8 + 8] for port in range(4)]}
    return saif, states


# ============================================================================
# Activity
# ============================================================================

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)\s*$")


def read_saif(path, duration):
    text = Path(path).read_text(errors="replace")
    found = re.search(r"\(DURATION (\d+)\)", text)
    if not re.search(r"\(TIMESCALE 1 ps\)", text) or found is None:
        fail(f"cannot read the activity file {path}: no 1 ps timescale or no duration")
    if int(found.group(1)) != duration:
        fail(f"the activity file {path} lasts {found.group(1)} ps, the window {duration} ps")
    nets = {}
    for line in text.splitlines():
        match = SAIF_NET.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            nets[name] = tuple(int(value) for value in match.groups()[1:])
    if not nets:
        fail(f"the activity file {path} holds no nets")
    return text, nets


# Instance statements of the routed netlist: cell, name, connections
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def read_instances(netlist):
    text = Path(netlist).read_text()
    body = text[text.index(");") + 2:]
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = []
        for pin, expression in CONNECTION.findall(connections):
            names = net_names(expression)
            for position, net in enumerate(names):
                bit = f"{pin}[{len(names) - 1 - position}]" if len(names) > 1 else pin
                pins.append((bit, net.lstrip("\\").strip()))
        instances.append((cell, name.lstrip("\\").strip(), pins))
    return instances


def saif_escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_saif(text, nets, instances, path):
    """The window's activity with each cell pin given its net's activity.

    The timer's SAIF reader annotates pins only, and the simulator writes
    the nets of the scope, so every pin of the netlist is listed under its
    cell with the figures of the net it is on.
    """
    blocks = []
    mapped = 0
    constant = 0
    for cell, name, pins in instances:
        rows = []
        for pin, net in pins:
            figures = nets.get(net)
            if figures is None:
                if re.fullmatch(r"\d*'[bh][01xz]+", net):
                    constant += 1
                continue
            rows.append(f"({saif_escape(pin)} (T0 {figures[0]}) (T1 {figures[1]}) (TX {figures[2]}) (TC {figures[3]}))")
            mapped += 1
        if rows:
            blocks.append(f"(INSTANCE {saif_escape(name)}\n(NET\n" + "\n".join(rows) + "\n)\n)")
    header = text[:text.index("(INSTANCE")]
    ports = re.search(r"^\(NET\n(.*?)^\)\n", text, re.S | re.M)
    with open(path, "w") as output:
        output.write(header)
        for level in SCOPE.split("."):
            output.write(f"(INSTANCE {level}\n")
        output.write("(NET\n" + (ports.group(1) if ports else "") + ")\n")
        output.write("\n".join(blocks) + "\n" + ")\n" * (len(SCOPE.split(".")) + 1))
    return mapped, constant


def check_sram_activity(instances, nets, duration):
    """Every SRAM must be in BIST and accessed over the whole window."""
    macros = [(name, dict(pins)) for cell, name, pins in instances if cell == SRAM]
    if not macros:
        fail(f"the netlist has no {SRAM}")
    rows = []
    for name, pins in macros:
        figures = {}
        for pin in ("A_BIST_EN", "B_BIST_EN", "A_BIST_MEN", "B_BIST_MEN", "A_BIST_CLK"):
            net = pins.get(pin)
            if net not in nets:
                fail(f"no activity of {name} pin {pin} (net {net})")
            figures[pin] = nets[net]
        bist = min(figures["A_BIST_EN"][1], figures["B_BIST_EN"][1]) / duration
        access = (figures["A_BIST_MEN"][1] + figures["B_BIST_MEN"][1]) / duration
        rows.append((name, bist, access, figures["A_BIST_CLK"][3]))
        if bist < BIST_SHARE_LEAST:
            fail(f"SRAM {name} is in BIST for {bist:.1%} of the window, less than {BIST_SHARE_LEAST:.1%}")
        if access < ACCESS_SHARE_LEAST:
            fail(f"SRAM {name} has a port enabled for {access:.1%} of the window, less than {ACCESS_SHARE_LEAST:.0%}")
    return rows


# ============================================================================
# SRAM clock energy
# ============================================================================

def clock_energies():
    """Energy of each clock pin of the SRAM by `when` state, rise plus fall, in pJ."""
    text = LIBERTY_FILES[1].read_text(errors="replace")
    energies = {}
    for pin, prefix in CLOCK_PORTS:
        opening = re.search(r"\bpin\s*\(\s*" + pin + r"\s*\)\s*\{", text)
        if opening is None:
            fail(f"no pin {pin} in {LIBERTY_FILES[1]}")
        depth, position = 1, opening.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        groups = []
        for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]*)\"\s*;(.*?)\n\t\}",
                                 text[opening.end():position], re.S):
            values = re.findall(r"values\s*\(\s*\"?([-\d.eE]+)\"?\s*\)", group.group(2))
            literals = [literal.strip() for literal in group.group(1).split("&")]
            for literal in literals:
                if not re.fullmatch(r"!?\s*" + prefix + r"(MEN|WEN|REN)", literal):
                    fail(f"pin {pin} has a state {group.group(1)} that is not a product of its strobes")
            if len(values) != 2:
                fail(f"pin {pin} state {group.group(1)} has {len(values)} scalar energies, not a rise and a fall")
            groups.append(([(literal.startswith("!"), literal.lstrip("! ")[len(prefix):]) for literal in literals],
                           float(values[0]) + float(values[1])))
        if not groups:
            fail(f"no state energies of pin {pin} in {LIBERTY_FILES[1]}")
        energies[pin] = groups
    return energies


def state_energy(groups, state):
    bits = dict(zip(STROBES, ((state >> 2) & 1, (state >> 1) & 1, state & 1)))
    return sum(energy for literals, energy in groups
               if all(bits[strobe] == (0 if negated else 1) for negated, strobe in literals))


def independent_energy(groups, duties):
    """Energy a cycle as the timer weighs it, each strobe taken on its own."""
    total = 0.0
    for literals, energy in groups:
        weight = 1.0
        for negated, strobe in literals:
            weight *= (1.0 - duties[strobe]) if negated else duties[strobe]
        total += weight * energy
    return total


def clock_power(energies, counts, duties, rises, duration_ps):
    """Clock-pin power of one SRAM in mW: as the timer weighs it, and counted."""
    duration_ns = duration_ps / TICKS_PER_NS
    weighed = counted = 0.0
    for port, (pin, _) in enumerate(CLOCK_PORTS):
        weighed += rises[pin] * independent_energy(energies[pin], duties[pin]) / duration_ns
        counted += sum(count * state_energy(energies[pin], state)
                       for state, count in enumerate(counts[port])) / duration_ns
    return weighed, counted


def saif_clock_inputs(instances, nets, states, duration):
    """Duties, clock rises and state counts of each SRAM in the SAIF window."""
    inputs = {}
    for cell, name, pins in instances:
        if cell != SRAM:
            continue
        pins = dict(pins)
        found = states.get(name)
        if found is None:
            fail(f"the activity run counted no port states of {name}")
        if found["unknown"]:
            fail(f"{name} has unknown strobes in {found['unknown']} cycles of the window")
        duties, rises = {}, {}
        for pin, prefix in CLOCK_PORTS:
            rises[pin] = nets[pins[pin]][3] / 2
            duties[pin] = {strobe: nets[pins[prefix + strobe]][1] / duration for strobe in STROBES}
        for port, (pin, _) in enumerate(CLOCK_PORTS):
            if sum(found["counts"][port]) != rises[pin]:
                fail(f"{name} port {pin} has {sum(found['counts'][port])} counted cycles and {rises[pin]:g} clock rises")
        inputs[name] = (found["counts"], duties, rises)
    return inputs


def vcd_clock_inputs(vcd, scope):
    """The same figures from a VCD window, sampled at each falling clock edge."""
    wanted = {}
    stack = []
    codes = {}
    with open(vcd, "rb") as stream:
        for raw in stream:
            words = raw.split()
            if words[:1] == [b"$scope"]:
                stack.append(words[2].decode().replace("\\", ""))
            elif words[:1] == [b"$upscope"]:
                stack.pop()
            elif words[:1] == [b"$var"] and len(stack) == len(scope.split("/")) + 1 \
                    and stack[:-1] == scope.split("/") and stack[-1].startswith("g_lane") \
                    and stack[-1].endswith("u_sram.u_macro"):
                signal = words[4].decode()
                if any(signal == pin or signal.startswith(prefix) and signal[len(prefix):] in STROBES
                       for pin, prefix in CLOCK_PORTS):
                    codes.setdefault(words[3], []).append((stack[-1], signal))
                    wanted.setdefault(stack[-1], {})[signal] = "x"
            elif words[:1] == [b"$enddefinitions"]:
                break
        if not wanted:
            fail(f"no {SRAM} ports under {scope} in {vcd}")
        values = wanted
        figures = {name: {"counts": [[0] * 8 for _ in CLOCK_PORTS], "rises": {}, "unknown": 0} for name in values}
        start = end = None
        for raw in stream:
            if raw[:1] == b"#":
                end = int(raw[1:])
                start = end if start is None else start
                continue
            if raw[:1] not in b"01xzXZ" or raw[:1] == b"":
                continue
            for name, signal in codes.get(raw[1:].strip(), ()):
                value = raw[:1].decode().lower()
                old = values[name][signal]
                values[name][signal] = value
                for port, (pin, prefix) in enumerate(CLOCK_PORTS):
                    if signal != pin:
                        continue
                    figure = figures[name]
                    if old == "0" and value == "1":
                        figure["rises"][pin] = figure["rises"].get(pin, 0) + 1
                    if old == "1" and value == "0":
                        bits = [values[name].get(prefix + strobe, "x") for strobe in STROBES]
                        if any(bit not in "01" for bit in bits):
                            figure["unknown"] += 1
                            continue
                        figure["counts"][port][int("".join(bits), 2)] += 1
    inputs = {}
    for name, figure in figures.items():
        if figure["unknown"]:
            fail(f"{name} has unknown strobes in {figure['unknown']} cycles of {vcd}")
        duties, rises = {}, {}
        for port, (pin, prefix) in enumerate(CLOCK_PORTS):
            cycles = sum(figure["counts"][port])
            if not cycles:
                fail(f"no falling edge of {name} {pin} in {vcd}")
            rises[pin] = figure["rises"].get(pin, 0)
            duties[pin] = {strobe: sum(count for state, count in enumerate(figure["counts"][port])
                                       if (state >> (2 - index)) & 1) / cycles
                           for index, strobe in enumerate(STROBES)}
        inputs[name] = (figure["counts"], duties, rises)
    return inputs, end - start


# ============================================================================
# Supply and feed points
# ============================================================================

def supply_volts():
    text = LIBERTY_FILES[0].read_text(errors="replace")
    found = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if found is None:
        fail(f"no nom_voltage in {LIBERTY_FILES[0]}")
    return float(found.group(1))


def top_supply_layers(layout):
    """Highest routing layer of each supply net's special wiring in the DEF."""
    text = Path(layout).read_text(errors="replace")
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        fail(f"no SPECIALNETS in {layout}")
    layers = {}
    for net in SUPPLY_NETS:
        block = re.search(r"^\s*- " + net + r"\b(.*?);\s*$", section.group(0), re.S | re.M)
        if block is None:
            fail(f"no special net {net} in {layout}")
        layers[net] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", block.group(1)))
    return layers


def write_sources(args, folder, volts):
    points = tomllib.loads(args.sources.read_text()).get("power", {}).get("sources", {})
    layers = top_supply_layers(args.layout)
    counts = {}
    for net in SUPPLY_NETS:
        if not points.get(net):
            fail(f"no feed points of {net} in {args.sources}")
        named = {layer for layer, _, _ in points[net]}
        if named != {"TopMetal1"} or "TopMetal1" not in layers[net] or {"TopMetal2"} & layers[net]:
            fail(f"the feed points of {net} lie on {sorted(named)}, the net's top layer in the DEF is not TopMetal1")
        voltage = volts if net == "VDD" else 0.0
        (folder / f"mbist_{net}.loc").write_text("".join(
            f"{x:.3f}, {y:.3f}, {SOURCE_SIZE_UM:.3f}, {voltage}\n" for _, x, y in points[net]))
        counts[net] = len(points[net])
    return counts


# ============================================================================
# Timer
# ============================================================================

def tcl_list(paths):
    return "[list " + " ".join("{" + str(path) + "}" for path in paths) + "]"


def run_timer(args, folder, name, activity, scope, volts, instance_count, macro_extra):
    settings = folder / f"{name}.tcl"
    settings.write_text("\n".join([
        f"set sram         {SRAM}",
        f"set layout       {{{args.layout}}}",
        f"set sdc          {{{args.sdc}}}",
        f"set spef         {{{args.spef}}}",
        f"set lef_files    {tcl_list(LEF_FILES)}",
        f"set lib_files    {tcl_list(LIBERTY_FILES)}",
        f"set activity     {{{activity}}}",
        f"set scope        {{{scope}}}",
        f"set supply_volts {volts}",
        "set macro_extra  [dict create " + " ".join(f"{{{macro}}} {watts:.9e}" for macro, watts in macro_extra.items()) + "]",
        f"set sources      {{{folder / 'mbist'}}}",
        f"set reports      {{{folder / name}}}",
        f"source {{{TCL_SCRIPT}}}",
    ]) + "\n")
    log = folder / f"{name}_timer.log"
    status = run_logged(shlex.split(args.openroad) + ["-threads", str(args.threads), str(settings)], log)
    text = log.read_text(errors="replace")
    if status != 0 or "MBIST TIMER DONE" not in text:
        fail(f"the timer run of window {name} failed (exit {status}), see {log}")
    placed = re.search(r"^instances (\d+)$", text, re.M)
    if placed is None or int(placed.group(1)) != instance_count:
        fail(f"the layout {args.layout} holds {placed.group(1) if placed else 'no'} instances, "
             f"the netlist {instance_count}")
    return read_timer(folder, name, text, log, volts, macro_extra)


def read_timer(folder, name, text, log, volts, macro_extra):
    annotation = (folder / f"{name}_annotation.txt").read_text()
    counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M)}
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    pins = annotated + counts.get("unannotated", 0)
    groups = json.loads((folder / f"{name}_power.json").read_text())
    macros = {}
    for line in (folder / f"{name}_sram.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[4].startswith("g_lane"):
            try:
                macros[words[4].replace("\\", "")] = [float(word) * 1e3 for word in words[:4]]
            except ValueError:
                continue
    passes = {"timer": {}}
    if macro_extra:
        passes["counted"] = {}
    for kind, drops in passes.items():
        for net in SUPPLY_NETS:
            report = re.search(r"IR PASS " + kind + " " + net + r"\n.*?Net\s*:\s*" + net + r"\s*\n(.*?)#####", text, re.S)
            if report is None:
                fail(f"no {kind} IR report of net {net} in {log}")
            worst = re.search(r"Worstcase IR drop:\s*(\S+) V", report.group(1))
            total = re.search(r"Total power\s*:\s*(\S+) W", report.group(1))
            if worst is None or total is None:
                fail(f"the {kind} IR report of net {net} in {log} gives no worst drop or total power")
            voltages = f"{name}_{net}_voltage.csv" if kind == "timer" else f"{name}_{net}_counted.csv"
            drops[net] = worst_node(folder / voltages, net, volts, macro_extra)
            drops[net]["reported_v"] = float(worst.group(1))
            drops[net]["total_w"] = float(total.group(1))
    return {"pins": pins, "annotated": annotated, "groups": groups, "macros": macros, "passes": passes}


def worst_node(path, net, volts, macros):
    """Largest departure from the net's supply over the voltage file, and at the SRAMs' pins."""
    if not path.is_file():
        fail(f"no voltage file {path}")
    worst = None
    worst_sram = 0.0
    nodes = 0
    with open(path) as stream:
        header = stream.readline().strip().split(",")
        if header[-1] != "Voltage":
            fail(f"cannot read the voltage file {path}")
        for line in stream:
            fields = line.rstrip("\n").split(",")
            drop = (volts - float(fields[-1])) if net == "VDD" else float(fields[-1])
            nodes += 1
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], fields[3], fields[4])
            if fields[0].replace("\\", "") in macros:
                worst_sram = max(worst_sram, drop)
    if worst is None:
        fail(f"the voltage file {path} holds no node")
    return {"drop_v": worst[0], "at": worst[1], "x": worst[2], "y": worst[3], "nodes": nodes, "sram_v": worst_sram}


def cell_groups(groups):
    figures = {}
    for kind in ("internal", "switching", "leakage", "total"):
        figures[kind] = sum(groups[group][kind] for group in ("Sequential", "Combinational", "Clock")) * 1e3
        figures["sram_" + kind] = groups["Macro"][kind] * 1e3
        figures["all_" + kind] = groups["Total"][kind] * 1e3
    return figures


# ============================================================================
# Report
# ============================================================================

def report(args, window, results, volts, sram_rows, pin_counts, source_counts):
    start, end = window
    lines = [
        f"{args.top} memory test window at the typical corner ({volts:g} V), "
        f"{LIBERTY_FILES[0].name} and {LIBERTY_FILES[1].name}",
        f"netlist      {args.netlist}",
        f"layout       {args.layout}",
        f"parasitics   {args.spef}",
        f"window       {start / TICKS_PER_NS:.3f} to {end / TICKS_PER_NS:.3f} ns, "
        f"{(end - start) / TICKS_PER_NS / float(args.period_ns):.1f} clk cycles",
        f"activity     {pin_counts[0]} cell pins from the nets of {SCOPE}, {pin_counts[1]} tied to constants",
        f"feed points  " + ", ".join(f"{net} {count}" for net, count in source_counts.items())
        + f" on TopMetal1, {SOURCE_SIZE_UM:g} um square, from {args.sources}",
        "",
        f"{'sram':36}{'bist':>8}{'access':>8}{'clk_rises':>11}",
    ]
    for name, bist, access, toggles in sram_rows:
        lines.append(f"{name:36}{bist:8.1%}{access:8.1%}{toggles // 2:11d}")

    verdicts = []
    lines += ["", "power in mW; counted: the SRAM clock energy of the counted port states instead of the timer's",
              f"{'window':8}{'activity':>10}{'total':>10}{'counted':>10}{'sram':>9}{'counted':>10}"
              f"{'cells':>9}{'internal':>10}{'switching':>11}{'leakage':>9}"]
    for name, result in results.items():
        share = result["annotated"] / result["pins"] if result["pins"] else 0.0
        power = result["figures"]
        extra = sum(counted - weighed for weighed, counted in result["clocks"].values())
        lines.append(f"{name:8}{share:10.1%}{power['all_total']:10.3f}{power['all_total'] + extra:10.3f}"
                     f"{power['sram_total']:9.3f}{power['sram_total'] + extra:10.3f}{power['total']:9.3f}"
                     f"{power['internal']:10.3f}{power['switching']:11.3f}{power['leakage']:9.4f}")
        if share < PIN_SHARE_LEAST:
            verdicts.append(f"{result['annotated']} of {result['pins']} pins ({share:.1%}) have activity "
                            f"in window {name}, fewer than {PIN_SHARE_LEAST:.0%}")

    for name, result in results.items():
        lines += ["", f"{'sram, ' + name + ' window, mW':36}{'internal':>10}{'leakage':>10}{'total':>9}"
                  f"{'clk_timer':>11}{'clk_counted':>13}{'counted':>9}"]
        sums = [0.0] * 6
        for macro, figures in sorted(result["macros"].items()):
            if macro not in result["clocks"]:
                verdicts.append(f"no port states of {macro} in window {name}")
                continue
            weighed, counted = result["clocks"][macro]
            row = [figures[0], figures[2], figures[3], weighed, counted, figures[3] - weighed + counted]
            sums = [total + value for total, value in zip(sums, row)]
            lines.append(f"{macro:36}{row[0]:10.3f}{row[1]:10.5f}{row[2]:9.3f}{row[3]:11.3f}{row[4]:13.3f}{row[5]:9.3f}")
            if figures[0] < weighed - 0.001:
                verdicts.append(f"{macro} has {figures[0]:.3f} mW internal power in window {name}, less than the "
                                f"{weighed:.3f} mW of its clock pins weighed as the timer does")
        lines.append(f"{'all':36}{sums[0]:10.3f}{sums[1]:10.5f}{sums[2]:9.3f}{sums[3]:11.3f}{sums[4]:13.3f}{sums[5]:9.3f}")
        if len(result["macros"]) != len(sram_rows):
            verdicts.append(f"the timer reported {len(result['macros'])} SRAMs in window {name}, not {len(sram_rows)}")
        idle = [macro for macro, figures in result["macros"].items() if figures[0] <= 0.0]
        if idle:
            verdicts.append(f"no internal power of {', '.join(idle)} in window {name}")

    lines += ["", f"{'ir_drop':8}{'power':>9}{'net':>5}{'total_mW':>10}{'worst_mV':>10}{'of_supply':>11}"
              f"{'reported_mV':>13}{'sram_mV':>9}  worst node"]
    for name, result in results.items():
        extra = sum(counted - weighed for weighed, counted in result["clocks"].values())
        for kind, drops in result["passes"].items():
            for net, drop in drops.items():
                lines.append(f"{name:8}{kind:>9}{net:>5}{drop['total_w'] * 1e3:10.3f}{drop['drop_v'] * 1e3:10.3f}"
                             f"{drop['drop_v'] / volts:11.3%}{drop['reported_v'] * 1e3:13.3f}"
                             f"{drop['sram_v'] * 1e3:9.3f}  "
                             f"{drop['at']} ({drop['x']}, {drop['y']}) of {drop['nodes']} nodes")
                if drop["drop_v"] <= 0.0:
                    verdicts.append(f"no drop on {net} in window {name}")
                expected = result["passes"]["timer"][net]["total_w"] + (extra / 1e3 if kind == "counted" else 0.0)
                if abs(drop["total_w"] - expected) > 0.01 * expected + 1e-4:
                    verdicts.append(f"the {kind} grid analysis of {net} in window {name} drew "
                                    f"{drop['total_w'] * 1e3:.2f} mW, not {expected * 1e3:.2f} mW")
    return lines, verdicts


# ============================================================================
# Main
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser(description="SRAM power and IR drop of the memory test window")
    parser.add_argument("--top", default="kadina_cap")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--layout", type=Path, help="routed DEF (default: beside the netlist)")
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--sources", type=Path, required=True, help="TOML with the feed points")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="simulator command of a netlist run, with {top}")
    parser.add_argument("--activity-options", required=True,
                        help="simulator options that write activity, with {saif}, {scope} and {from}")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bench", type=Path, default=Path("tb/mbist_power_tb.sv"))
    parser.add_argument("--period-ns", default="7.518")
    parser.add_argument("--windows", type=Path, help="log whose FIGURE lines give the window, instead of a test run")
    parser.add_argument("--full-activity", type=Path, help="VCD of the full-load window, for comparison")
    parser.add_argument("--full-scope", default="power_bench/bench/dut")
    return parser.parse_args()


def main():
    args = arguments()
    begun = time.monotonic()
    folder = args.out
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "figures.txt").unlink(missing_ok=True)
    args.layout = args.layout or args.netlist.with_suffix(".def")
    try:
        for path in (args.netlist, args.layout, args.spef, args.sdc, args.sources, args.bench):
            if not path.is_file():
                fail(f"no file {path}")
        if args.full_activity and not args.full_activity.is_file():
            fail(f"no file {args.full_activity}")

        window = read_window(read_figures(args.windows), args.windows) if args.windows else test_run(args, folder)
        saif, states = activity_run(args, folder, window, args.windows is None)
        print(f"mbist power: netlist runs took {time.monotonic() - begun:.0f} s", flush=True)

        text, nets = read_saif(saif, window[1] - window[0])
        instances = read_instances(args.netlist)
        sram_rows = check_sram_activity(instances, nets, window[1] - window[0])
        pin_counts = pin_saif(text, nets, instances, folder / "mbist_pins.saif")

        volts = supply_volts()
        source_counts = write_sources(args, folder, volts)
        energies = clock_energies()
        duration = window[1] - window[0]
        windows = {"mbist": (folder / "mbist_pins.saif", SCOPE.replace(".", "/"),
                             saif_clock_inputs(instances, nets, states, duration), duration)}
        if args.full_activity:
            full_inputs, full_duration = vcd_clock_inputs(args.full_activity, args.full_scope)
            windows["full"] = (args.full_activity, args.full_scope, full_inputs, full_duration)
        results = {}
        for name, (activity, scope, inputs, length) in windows.items():
            clocks = {macro: clock_power(energies, *figures, length) for macro, figures in inputs.items()}
            extra = {macro: (counted - weighed) / 1e3 for macro, (weighed, counted) in clocks.items()}
            results[name] = run_timer(args, folder, name, activity, scope, volts, len(instances), extra)
            results[name]["clocks"] = clocks
            results[name]["figures"] = cell_groups(results[name]["groups"])
            print(f"mbist power: window {name} done at {time.monotonic() - begun:.0f} s", flush=True)
        lines, verdicts = report(args, window, results, volts, sram_rows, pin_counts, source_counts)
    except PowerFailure as failure:
        print(f"MBIST POWER FAIL: {failure}")
        return 1

    lines += ["", f"took {time.monotonic() - begun:.0f} s",
              "MBIST POWER PASS" if not verdicts else "MBIST POWER FAIL: " + "; ".join(verdicts)]
    (folder / "figures.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not verdicts else 1


if __name__ == "__main__":
    sys.exit(main())
