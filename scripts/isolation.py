#!/usr/bin/env python3
# ============================================================================
# isolation.py  Multiplier inputs of unscheduled lanes, two-line window
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# The testbench's SRAM model, which the sign-off configuration names too
SRAM_MODEL = [Path("tb/cap_sram_fault_pkg.sv"), Path("tb/cap_sram_model.sv")]
HARNESS = "isolation_bench"
TICKS_PER_NS = 1000

# update multiplier in S2, MAC multiplier in S4
OPERANDS = ("s2_error", "old_operand", "s4_coefficient", "new_operand")
STAGE_FLAGS = ("s2_active", "s2_valid", "s4_active", "s4_valid")


class IsolationFailure(Exception):
    pass


def fail(message):
    raise IsolationFailure(message)


# ============================================================================
# Simulation
# ============================================================================

def write_harness(path, lanes=0, window=None, vcd=None):
    lines = ["`timescale 1ns/1ps", f"module {HARNESS};", "  kadina_cap_tb bench ();"]
    if window:
        start, end = window
        scopes = ", ".join(f"bench.dut.g_lane[{lane}].u_lane" for lane in range(lanes))
        lines += [
            "  initial begin",
            f'    $dumpfile("{vcd}");',
            f"    #{start / TICKS_PER_NS:.3f};",
            f"    $dumpvars(1, {scopes});",
            f"    #{(end - start) / TICKS_PER_NS:.3f};",
            "    $dumpoff;",
            "  end",
        ]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def simulate(args, name, lanes=0, window=None):
    folder = args.out
    harness = folder / f"{name}.sv"
    vcd = folder / f"{name}.vcd"
    write_harness(harness, lanes, window, vcd)
    cells = KIT / "sg13g2_stdcell" / "verilog"
    files = folder / f"{name}.f"
    files.write_text("\n".join([str(path) for path in args.rtl] + [
        *[str(path) for path in SRAM_MODEL],
        f"-v {cells / 'sg13g2_stdcell.v'}",
        f"-v {cells / 'sg13g2_udp.v'}",
        str(args.bench),
        str(harness),
    ]) + "\n")
    command = shlex.split(args.simulator.format(top=HARNESS)) + [
        "-f", str(files), "+test=workload", f"+period_ns={args.period_ns}"]
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    log = folder / f"{name}.log"
    vcd.unlink(missing_ok=True)
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0 or not text.rstrip().endswith("BENCH PASS"):
        fail(f"the workload run on the RTL failed (exit {status}), see {log}")
    return text, vcd


def two_line_window(text):
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)\s*$", text, re.M))
    edges = []
    for key in ("two_from_ns", "two_to_ns"):
        if key not in figures:
            fail(f"the workload run printed no FIGURE {key}")
        edges.append(round(float(figures[key]) * TICKS_PER_NS))
    lanes = re.search(r"^run workload, (\d+) lanes", text, re.M)
    if not lanes:
        fail("the workload run did not print its lane count")
    return tuple(edges), int(lanes.group(1))


# ============================================================================
# Activity
# ============================================================================

def read_lanes(vcd, lanes):
    """Signals of each lane, by lane and name: (code, width)."""
    signals = {lane: {} for lane in range(lanes)}
    stack = []
    with open(vcd) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                path = ".".join(stack)
                match = re.search(r"g_lane\[(\d+)\]\.u_lane$", path)
                if match and int(match.group(1)) in signals:
                    signals[int(match.group(1))][words[4]] = (words[3], int(words[2]))
            elif words[0] == "$enddefinitions":
                break
    for lane, names in signals.items():
        for name in ("clk",) + STAGE_FLAGS + OPERANDS:
            if name not in names:
                fail(f"lane {lane} has no signal {name} in {vcd}")
    return signals


def sample_cycles(vcd, codes):
    """Values of the given codes just before each rising clock edge."""
    clock = codes["clk"][0]
    wanted = {code for code, width in codes.values()}
    values = {}
    samples = []
    step_changes = {}
    started = False
    with open(vcd) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        for line in stream:
            first = line[:1]
            if first == "#":
                if step_changes:
                    if values.get(clock) == "0" and step_changes.get(clock) == "1" and started:
                        samples.append(dict(values))
                    values.update(step_changes)
                    step_changes = {}
                    started = True
                continue
            if line.startswith("$dumpoff"):
                break
            if first in "01xzXZ" and first:
                code, value = line[1:].strip(), first.lower()
            elif first in "bB":
                value, code = line[1:].split()
                value = value.lower()
            else:
                continue
            if code in wanted:
                step_changes[code] = value
    return samples


def bits(value, width):
    value = value or "x" * width
    fill = value[0] if value[0] in "xz" else "0"
    return value.rjust(width, fill)[-width:]


def lane_toggles(vcd, codes):
    samples = sample_cycles(vcd, codes)
    if len(samples) < 2:
        fail(f"the activity file {vcd} holds fewer than two cycles")

    def level(sample, name):
        return sample.get(codes[name][0]) == "1"

    unscheduled = 0
    toggles = {name: [0] * codes[name][1] for name in OPERANDS}
    busy_toggles = {name: 0 for name in OPERANDS}
    for previous, current in zip(samples, samples[1:]):
        update_slot = level(current, "s2_active") and level(current, "s2_valid")
        mac_slot = level(current, "s4_active") and level(current, "s4_valid")
        idle = not update_slot and not mac_slot
        unscheduled += idle
        for name in OPERANDS:
            code, width = codes[name]
            before = bits(previous.get(code), width)
            after = bits(current.get(code), width)
            changed = [index for index in range(width) if before[width - 1 - index] != after[width - 1 - index]]
            if idle:
                for index in changed:
                    toggles[name][index] += 1
            else:
                busy_toggles[name] += len(changed)
    return len(samples) - 1, unscheduled, toggles, busy_toggles


# ============================================================================
# Main
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser(description="Multiplier inputs of unscheduled lanes")
    parser.add_argument("--simulator", required=True, help="simulator command of an RTL run, with {top} to fill in")
    parser.add_argument("--rtl", type=Path, nargs="+", required=True)
    parser.add_argument("--bench", type=Path, default=Path("tb/kadina_cap_tb.sv"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--period-ns", default="7.518")
    return parser.parse_args()


def main():
    args = arguments()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        for path in args.rtl + [args.bench]:
            if not path.is_file():
                fail(f"no file {path}")
        text, _ = simulate(args, "workload")
        window, lanes = two_line_window(text)
        text, vcd = simulate(args, "workload_two", lanes, window)
        if two_line_window(text) != (window, lanes):
            fail("the dumped run moved the two-line window")
        if not vcd.is_file():
            fail(f"the run wrote no activity file {vcd}")
        signals = read_lanes(vcd, lanes)
        results = {lane: lane_toggles(vcd, signals[lane]) for lane in range(lanes)}
    except IsolationFailure as failure:
        print(f"ISOLATION FAIL: {failure}")
        return 1

    lines = [f"two-line window {window[0] / TICKS_PER_NS:.1f} to {window[1] / TICKS_PER_NS:.1f} ns, RTL"]
    total = 0
    silent = []
    for lane, (cycles, unscheduled, toggles, busy_toggles) in results.items():
        lines += ["", f"lane {lane}: {cycles} cycles, {unscheduled} unscheduled",
                  f"  {'operand':16}{'bits':>5}{'toggles':>9}{'scheduled':>11}  bits that toggled unscheduled"]
        for name in OPERANDS:
            counts = toggles[name]
            moved = " ".join(f"{index}:{count}" for index, count in enumerate(counts) if count) or "-"
            lines.append(f"  {name:16}{len(counts):5d}{sum(counts):9d}{busy_toggles[name]:11d}  {moved}")
            total += sum(counts)
            if busy_toggles[name] == 0:
                silent.append(f"lane {lane} {name}")
        if unscheduled == 0:
            silent.append(f"lane {lane} has no unscheduled cycle")
    lines.append("")
    if silent:
        lines.append("ISOLATION FAIL: nothing to judge: " + ", ".join(silent))
    elif total:
        lines.append(f"ISOLATION FAIL: {total} multiplier input toggles in unscheduled cycles")
    else:
        lines.append("ISOLATION PASS: no multiplier input toggles in an unscheduled cycle")
    (args.out / "isolation.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if silent or total else 0


if __name__ == "__main__":
    sys.exit(main())
