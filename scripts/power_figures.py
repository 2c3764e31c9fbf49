#!/usr/bin/env python3
# ============================================================================
# power_figures.py  Standard-cell power of the workload windows
# ============================================================================

import argparse
import concurrent.futures
import json
import mmap
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

WINDOWS = ("full", "two", "idle")
LIMITS = {"two": 0.45, "idle": 0.15}
PIN_SHARE_LEAST = 0.95

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HARNESS = "power_bench"
SCOPE = "power_bench.bench.dut"
TICKS_PER_NS = 1000

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# The testbench's SRAM model, which the sign-off configuration names too
SRAM_MODEL = [Path("tb/cap_sram_fault_pkg.sv"), Path("tb/cap_sram_model.sv")]
LEF_FILES = [
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef",
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    KIT / "sg13g2_sram" / "lef" / f"{SRAM}.lef",
]
LIBERTY_FILES = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib",
]
RC_SCRIPT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"
TCL_SCRIPT = Path(__file__).with_suffix(".tcl")


class PowerFailure(Exception):
    pass


def fail(message):
    raise PowerFailure(message)


def run_logged(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


# ============================================================================
# Windows
# ============================================================================

def read_figures(path):
    figures = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


def read_windows(path):
    if not Path(path).is_file():
        fail(f"no window file {path}")
    figures = read_figures(path)
    windows = {}
    for name in WINDOWS:
        edges = []
        for edge in ("from", "to"):
            key = f"{name}_{edge}_ns"
            if key not in figures:
                fail(f"window {name} is missing: no FIGURE {key} in {path}")
            try:
                edges.append(round(float(figures[key]) * TICKS_PER_NS))
            except ValueError:
                fail(f"FIGURE {key} in {path} is not a number: {figures[key]}")
        if not 0 <= edges[0] < edges[1]:
            fail(f"window {name} runs from {edges[0]} to {edges[1]} ps")
        windows[name] = tuple(edges)
    ordered = sorted(windows.values())
    for earlier, later in zip(ordered, ordered[1:]):
        if later[0] < earlier[1]:
            fail(f"windows overlap in {path}")
    return windows


# ============================================================================
# Netlist run
# ============================================================================

def check_ports(netlist, bench, top):
    bench_block = re.search(r"\b" + top + r"\s+dut\s*\((.*?)\);", Path(bench).read_text(), re.S)
    netlist_block = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);", Path(netlist).read_text(), re.S)
    if netlist_block is None:
        fail(f"no module {top} in {netlist}")
    if bench_block is None:
        fail(f"no {top} dut in {bench}")
    bench_ports = set(re.findall(r"\.(\w+)\s*\(", bench_block.group(1)))
    netlist_ports = set(re.findall(r"\\?(\w+)", netlist_block.group(1)))
    differ = sorted(bench_ports ^ netlist_ports)
    if differ:
        fail(f"the ports of {netlist} and of the testbench's dut differ: {' '.join(differ)}")


def write_file_list(args, folder, harness):
    cells = KIT / "sg13g2_stdcell" / "verilog"
    path = folder / f"{harness.stem}.f"
    path.write_text("\n".join([
        str(args.netlist),
        *[str(path) for path in SRAM_MODEL],
        f"-v {cells / 'sg13g2_stdcell.v'}",
        f"-v {cells / 'sg13g2_udp.v'}",
        str(args.bench),
        str(harness),
    ]) + "\n")
    return path


def write_harness(path, windows=None, vcd=None):
    """Top above the testbench, which itself writes no files.

    With windows, the netlist is dumped only inside them, one dump segment
    a window.
    """
    lines = ["`timescale 1ns/1ps", f"module {HARNESS};", "  kadina_cap_tb bench ();"]
    if windows:
        lines += ["  initial begin", f'    $dumpfile("{vcd}");']
        now = 0
        for index, (start, end) in enumerate(sorted(windows.values())):
            lines.append(f"    #{(start - now) / TICKS_PER_NS:.3f};")
            lines.append("    $dumpvars(0, bench.dut);" if index == 0 else "    $dumpon;")
            lines.append(f"    #{(end - start) / TICKS_PER_NS:.3f};")
            lines.append("    $dumpoff;")
            now = end
        lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def simulate(args, folder, name, windows=None):
    harness = folder / f"{name}.sv"
    vcd = folder / f"{name}.vcd"
    write_harness(harness, windows, vcd)
    files = write_file_list(args, folder, harness)
    command = shlex.split(args.simulator.format(top=HARNESS)) + [
        "-f", str(files), "+test=workload", f"+period_ns={args.period_ns}"]
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    log = folder / f"{name}.log"
    vcd.unlink(missing_ok=True)
    status = run_logged(command, log)
    lines = log.read_text(errors="replace").splitlines()
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"the workload run on the netlist failed (exit {status}), see {log}")
    return log, vcd


# ============================================================================
# Activity windows
# ============================================================================

def split_activity(vcd, windows, scope, folder):
    """One VCD a window, cut from the dump segments of the windowed run.

    A segment starts with every signal's value at the window's start and
    ends at the time step of the window's end.
    """
    try:
        stream = open(vcd, "rb")
        data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
    except (OSError, ValueError) as error:
        fail(f"cannot read the activity file {vcd}: {error}")
    with stream, data:
        header_end = data.find(b"$enddefinitions")
        if header_end < 0:
            fail(f"cannot read the activity file {vcd}: it ends inside its declarations")
        header_end = data.find(b"\n", header_end) + 1
        header, buses = split_bus_declarations(data[:header_end], scope, vcd)

        segments = {}
        position = header_end
        while True:
            opening = data.find(b"\n$dump", position - 1)
            if opening < 0:
                break
            keyword_end = data.find(b"\n", opening + 1)
            keyword = data[opening + 1:keyword_end].strip()
            step_start = data.rfind(b"\n", 0, opening) + 1
            closing = data.find(b"\n$dumpoff", keyword_end)
            if keyword not in (b"$dumpvars", b"$dumpon") or data[step_start:step_start + 1] != b"#" or closing < 0:
                fail(f"cannot read the activity file {vcd}: a dump segment near byte {opening} has no start or end")
            last_step = data.rfind(b"\n#", step_start, closing + 1) + 1
            try:
                start = int(data[step_start + 1:opening])
                end = int(data[last_step + 1:data.find(b"\n", last_step)])
            except ValueError:
                fail(f"cannot read the activity file {vcd}: a time step near byte {opening} is not a number")
            segments[start] = (end, step_start, opening, keyword_end, closing + 1)
            position = data.find(b"$end", closing + 1) + 1
            if position <= 0:
                break

        paths = {}
        for name, (start, end) in windows.items():
            if start not in segments:
                fail(f"the activity file {vcd} holds no dump from {start} ps for window {name}")
            last_step, step_start, opening, keyword_end, stop = segments[start]
            if last_step != end:
                fail(f"the activity of window {name} ends at {last_step} ps, not at {end} ps")
            body = data[keyword_end + 1:stop]
            body = VECTOR_OR_REAL_CHANGE.sub(lambda match: rewrite_change(match, buses), body)
            paths[name] = folder / f"{name}.vcd"
            with open(paths[name], "wb") as output:
                output.write(header)
                output.write(data[step_start:opening + 1])
                output.write(b"$dumpvars\n")
                output.write(body)
    return paths


# OpenSTA's VCD reader gives every bit of a vector the value of its first
# character, which breaks on the shortened values that simulators write, and
# it reads the code after a real value as a token of its own. Vectors are
# therefore split into one scalar signal a bit, and real signals are left out.
VAR_DECLARATION = re.compile(rb"\$var\s+(\w+)\s+(\d+)\s+(\S+)\s+([^\s\[]+)\s*\[(\d+):(\d+)\]\s+\$end")
VECTOR_OR_REAL_CHANGE = re.compile(rb"^(?:[bB]([01xzXZ]+) (\S+)|[rR]\S* \S+)\n", re.M)


def split_bus_declarations(header, scope, vcd):
    if not re.search(rb"\$timescale\s+1\s*ps\s+\$end", header):
        fail(f"cannot read the activity file {vcd}: its timescale is not 1 ps")
    codes = set(re.findall(rb"\$var\s+\w+\s+\d+\s+(\S+)", header))
    buses = {}
    serial = 0

    def fresh_code():
        nonlocal serial
        while True:
            serial += 1
            code = b"~" + str(serial).encode()
            if code not in codes:
                return code

    lines = []
    stack = []
    found = False
    for line in header.split(b"\n"):
        words = line.split()
        if words[:1] == [b"$scope"] and len(words) > 2:
            stack.append(words[2].decode())
            found = found or ".".join(stack) == scope
        elif words[:1] == [b"$upscope"] and stack:
            stack.pop()
        if words[:2] == [b"$var", b"real"]:
            continue
        declaration = VAR_DECLARATION.match(line.strip())
        if declaration is None or int(declaration.group(2)) < 2:
            lines.append(line)
            continue
        kind, width, code, name, left, right = declaration.groups()
        left, right = int(left), int(right)
        step = -1 if left >= right else 1
        bits = list(range(left, right + step, step))
        if len(bits) != int(width):
            lines.append(line)
            continue
        if code not in buses:
            buses[code] = [fresh_code() for _ in bits]
        for bit, bit_code in zip(bits, buses[code]):
            lines.append(b"$var " + kind + b" 1 " + bit_code + b" " + name + b"[%d] $end" % bit)
    if not found:
        fail(f"the activity file {vcd} has no scope {scope}")
    return b"\n".join(lines), buses


def rewrite_change(match, buses):
    value, code = match.groups()
    if value is None:
        return b""
    bit_codes = buses.get(code)
    if bit_codes is None:
        return match.group(0)
    value = value.lower()
    fill = value[:1] if value[:1] in (b"x", b"z") else b"0"
    value = value.rjust(len(bit_codes), fill)[-len(bit_codes):]
    return b"".join(value[index:index + 1] + bit_code + b"\n" for index, bit_code in enumerate(bit_codes))


# ============================================================================
# Power
# ============================================================================

def tcl_list(paths):
    return "[list " + " ".join("{" + str(path) + "}" for path in paths) + "]"


def run_power(args, window, activity, folder):
    settings = folder / f"{window}.tcl"
    settings.write_text("\n".join([
        f"set top          {args.top}",
        f"set sram         {SRAM}",
        f"set netlist      {{{args.netlist}}}",
        f"set sdc          {{{args.sdc}}}",
        f"set spef         {{{args.spef or ''}}}",
        f"set placement    {{{args.placement or ''}}}",
        f"set rc_script    {{{RC_SCRIPT}}}",
        f"set lef_files    {tcl_list(LEF_FILES)}",
        f"set lib_files    {tcl_list(LIBERTY_FILES)}",
        f"set activity     {{{activity}}}",
        f"set scope        {{{args.scope.replace('.', '/')}}}",
        f"set reports      {{{folder / window}}}",
        f"source {{{TCL_SCRIPT}}}",
    ]) + "\n")
    log = folder / f"{window}_power.log"
    status = run_logged(shlex.split(args.openroad) + ["-threads", "1", str(settings)], log)
    if status != 0:
        fail(f"the power analysis of window {window} failed (exit {status}), see {log}")
    annotation = (folder / f"{window}_annotation.txt").read_text()
    counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M)}
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    pins = annotated + counts.get("unannotated", 0)
    groups = json.loads((folder / f"{window}_power.json").read_text())
    nets = re.search(r"^nets (\d+)$", log.read_text(), re.M)
    bare = re.search(r"Found (\d+) unannotated drivers", (folder / f"{window}_parasitics.txt").read_text())
    if not nets or not bare:
        fail(f"the power analysis of window {window} reported no parasitic annotation, see {log}")
    return {"pins": pins, "annotated": annotated, "groups": groups,
            "nets": int(nets.group(1)), "bare_nets": int(bare.group(1))}


def cell_power(groups):
    """Standard cells: every group but the SRAM macros and the pads."""
    cells = {}
    for kind in ("internal", "switching", "leakage", "total"):
        cells[kind] = sum(groups[group][kind] for group in ("Sequential", "Combinational", "Clock")) * 1e3
    cells["sram"] = groups["Macro"]["total"] * 1e3
    return cells


# ============================================================================
# Report
# ============================================================================

def report(args, windows, results):
    full = results["full"]
    bare_share = full["bare_nets"] / full["nets"] if full["nets"] else 1.0
    if args.spef:
        parasitics = f"{args.spef}, {full['bare_nets']} of {full['nets']} nets without"
    else:
        parasitics = (f"estimated from the placement in {args.placement}, "
                      f"{full['bare_nets']} of {full['nets']} nets without (clock nets stay ideal)")
    lines = [
        f"{args.top} power at the typical corner, {LIBERTY_FILES[0].name} and {LIBERTY_FILES[1].name}",
        f"netlist      {args.netlist}, {full['pins']} pins",
        f"parasitics   {parasitics}",
        "",
        f"{'window':8}{'from_ns':>10}{'to_ns':>10}{'activity':>10}{'internal':>10}{'switching':>11}"
        f"{'leakage':>9}{'cells_mW':>10}{'sram_mW':>9}",
    ]
    verdicts = []
    if args.spef and bare_share > 1.0 - PIN_SHARE_LEAST:
        verdicts.append(f"the SPEF leaves {full['bare_nets']} of {full['nets']} nets without parasitics")
    for name in WINDOWS:
        start, end = windows[name]
        result = results[name]
        share = result["annotated"] / result["pins"] if result["pins"] else 0.0
        power = result["cells"]
        lines.append(
            f"{name:8}{start / TICKS_PER_NS:10.1f}{end / TICKS_PER_NS:10.1f}{share:10.1%}"
            f"{power['internal']:10.3f}{power['switching']:11.3f}{power['leakage']:9.4f}"
            f"{power['total']:10.3f}{power['sram']:9.3f}")
        if share < PIN_SHARE_LEAST:
            verdicts.append(f"{result['annotated']} of {result['pins']} pins ({share:.1%}) have activity "
                            f"in window {name}, fewer than {PIN_SHARE_LEAST:.0%}")

    lines += ["", f"{'ratio':12}{'value':>8}{'limit':>8}  verdict"]
    for name, limit in LIMITS.items():
        ratio = results[name]["cells"]["total"] / full["cells"]["total"] if full["cells"]["total"] > 0 else float("inf")
        verdict = "PASS" if ratio <= limit else "FAIL"
        lines.append(f"{name + '/full':12}{ratio:8.1%}{limit:8.0%}  {verdict}")
        if verdict == "FAIL":
            verdicts.append(f"{name} is {ratio:.1%} of full load, over {limit:.0%}")
    return lines, verdicts


# ============================================================================
# Main
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser(description="Standard-cell power of the workload windows")
    parser.add_argument("--top", default="kadina_cap")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", required=True, help="extracted parasitics, or none for wire estimates")
    parser.add_argument("--placement", type=Path, help="DEF for wire estimates (default: beside the netlist)")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", help="simulator command of a netlist run, with {top} to fill in")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--bench", type=Path, default=Path("tb/kadina_cap_tb.sv"))
    parser.add_argument("--period-ns", default="7.518")
    parser.add_argument("--windows", type=Path, help="log with the FIGURE lines of the windows")
    parser.add_argument("--activity", type=Path, help="VCD with one dump segment a window")
    parser.add_argument("--scope", default=SCOPE)
    return parser.parse_args()


def prepare(args):
    for path in (args.netlist, args.sdc):
        if not path.is_file():
            fail(f"no file {path}")
    if args.spef == "none":
        args.spef = None
        args.placement = args.placement or args.netlist.with_suffix(".def")
        if not args.placement.is_file():
            fail(f"no SPEF, and no placement {args.placement} for wire estimates")
    elif not Path(args.spef).is_file():
        fail(f"no SPEF {args.spef}")
    if args.activity and not args.windows:
        fail("an activity file needs the windows it was dumped in (--windows)")
    if not args.activity and not args.simulator:
        fail("no simulator command and no activity file")


def main():
    args = arguments()
    begun = time.monotonic()
    folder = args.out
    folder.mkdir(parents=True, exist_ok=True)
    try:
        prepare(args)
        windows = read_windows(args.windows) if args.windows else None
        if args.activity:
            vcd = args.activity
        else:
            check_ports(args.netlist, args.bench, args.top)
            if windows is None:
                log, _ = simulate(args, folder, "workload")
                windows = read_windows(log)
            log, vcd = simulate(args, folder, "workload_windows", windows)
            if read_windows(log) != windows:
                fail(f"the windowed run moved its windows, see {log}")
            print(f"power: netlist runs took {time.monotonic() - begun:.0f} s", flush=True)

        paths = split_activity(vcd, windows, args.scope, folder)
        if not args.activity:
            vcd.unlink()
        print(f"power: activity cut into windows at {time.monotonic() - begun:.0f} s", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
            jobs = {name: pool.submit(run_power, args, name, paths[name], folder) for name in WINDOWS}
            results = {name: job.result() for name, job in jobs.items()}
        for result in results.values():
            result["cells"] = cell_power(result["groups"])

        lines, verdicts = report(args, windows, results)
    except PowerFailure as failure:
        print(f"POWER FAIL: {failure}")
        return 1

    lines += ["", f"took {time.monotonic() - begun:.0f} s",
              "POWER PASS" if not verdicts else "POWER FAIL: " + "; ".join(verdicts)]
    (folder / "figures.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not verdicts else 1


if __name__ == "__main__":
    sys.exit(main())
