#!/usr/bin/env python3
# ============================================================================
# saif_windows.py  SAIF of the workload windows on a netlist
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from power_figures import (HARNESS, PIN_SHARE_LEAST, SCOPE, TICKS_PER_NS, WINDOWS, PowerFailure,  # noqa: E402
                           read_windows, write_file_list)

READ_BACK = Path(__file__).with_name("saif_readback.tcl")


class SaifFailure(Exception):
    pass


def simulate(args, name, stop_ns=None, start_ticks=None):
    """One workload run; with a window, it ends at the window's end and
    writes the activity from its start."""
    harness = args.work / f"{name}.sv"
    lines = ["`timescale 1ns/1ps", f"module {HARNESS};", "  kadina_cap_tb bench ();"]
    if stop_ns is not None:
        lines.append(f"  initial begin #{stop_ns:.3f}; $finish; end")
    lines.append("endmodule")
    harness.write_text("\n".join(lines) + "\n")
    files = write_file_list(args, args.work, harness)
    command = shlex.split(args.simulator.format(top=HARNESS)) + [
        "-f", str(files), "+test=workload", f"+period_ns={args.period_ns}"]
    saif = None
    if start_ticks is not None:
        saif = args.work / f"{name}.saif"
        saif.unlink(missing_ok=True)
        command += shlex.split(args.activity.format(saif=saif, scope=SCOPE, **{"from": start_ticks}))
    (args.work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    log = args.work / f"{name}.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SaifFailure(f"the run for {name} failed (exit {status}), see {log}")
    return log, saif


# ============================================================================
# Pins of the cells
# ============================================================================

# The simulator writes the nets of the scope alone. OpenSTA's reader takes
# activity by pin, so every cell gets an instance with its pins, each with
# the activity of its net. Instance names keep their dots and dollars and
# escape only brackets, which is what the reader matches.
SAIF_NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(\w+ \d+\))*)\)$", re.M)
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")
BRACKET = re.compile(r"([][])")


def plain(name):
    return name.replace("\\", "")


def pin_level(raw, netlist, path):
    text = raw.read_text(errors="replace")
    activity = {plain(name): value for name, value in SAIF_NET.findall(text)}
    opening = text.find("(NET\n")
    if opening < 0 or not activity:
        raise SaifFailure(f"{raw} holds no nets")
    net_end = text.index("\n)\n", opening) + 3
    blocks = []
    pins = 0
    for _, name, connections in CELL.findall(netlist):
        entries = [f"({pin} {activity[plain(net)]})" for pin, net in CONNECTION.findall(connections)
                   if plain(net) in activity]
        if entries:
            pins += len(entries)
            instance = BRACKET.sub(r"\\\1", plain(name))
            blocks.append(f"(INSTANCE {instance}\n(NET\n" + "\n".join(entries) + "\n)\n)")
    if not blocks:
        raise SaifFailure(f"no cell of the netlist has a net in {raw}")
    path.write_text(text[:net_end] + "\n".join(blocks) + "\n" + text[net_end:])
    return pins


def check_saif(path, length_ps):
    if path is None or not path.is_file():
        raise SaifFailure(f"no activity file {path}")
    text = path.read_text(errors="replace")
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if timescale is None or duration is None:
        raise SaifFailure(f"{path} has no TIMESCALE or DURATION")
    scale_ps = int(timescale.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3}[timescale.group(2)]
    covered = int(duration.group(1)) * scale_ps
    if abs(covered - length_ps) > 1:
        raise SaifFailure(f"{path} lasts {covered:.0f} ps, where the window lasts {length_ps} ps")
    nets = len(re.findall(r"\(T0 ", text))
    toggling = len(re.findall(r"\(TC [1-9]", text))
    if nets == 0 or not re.search(r"^\(clk \(T0", text, re.M):
        raise SaifFailure(f"{path} holds no activity of the block's ports")
    return nets, toggling


# ============================================================================
# Read-back
# ============================================================================

def read_back(args, name, saif):
    """Share of the netlist's pins that OpenSTA annotates from the file, and
    the standard-cell power it then reports at the typical corner."""
    log = args.work / f"{name}_read_back.log"
    environment = dict(os.environ, SAIF_FILE=str(saif), SAIF_SCOPE=SCOPE.replace(".", "/"),
                       SAIF_NETLIST=str(args.netlist), SAIF_SPEF=str(args.spef), SAIF_SDC=str(args.sdc))
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(args.sta) + [str(READ_BACK)], stdout=output,
                                stderr=subprocess.STDOUT, env=environment).returncode
    text = log.read_text(errors="replace")
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    bare = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    groups = {group: float(value) for group, value in
              re.findall(r"^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)}
    if status != 0 or not annotated or not bare or len(groups) != 3:
        raise SaifFailure(f"the read-back of {saif.name} failed (exit {status}), see {log}")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(bare.group(1)))
    if share < PIN_SHARE_LEAST:
        raise SaifFailure(f"OpenSTA annotates {share:.1%} of the pins from {saif.name}, fewer than {PIN_SHARE_LEAST:.0%}")
    return share, sum(groups.values()) * 1e3


def main():
    parser = argparse.ArgumentParser(description="SAIF of the workload windows on a netlist")
    parser.add_argument("--top", default="kadina_cap")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--bench", type=Path, default=Path("tb/kadina_cap_tb.sv"))
    parser.add_argument("--simulator", required=True, help="netlist run, with {top} to fill in")
    parser.add_argument("--activity", required=True, help="activity options, with {saif}, {scope} and {from}")
    parser.add_argument("--period-ns", type=float, default=7.518)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sta", help="OpenSTA command for the read-back; none skips it")
    parser.add_argument("--spef", type=Path, help="typical-corner SPEF for the read-back")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/kadina_cap_func.sdc"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        if not args.netlist.is_file():
            raise SaifFailure(f"no netlist {args.netlist}")
        log, _ = simulate(args, "windows")
        if log.read_text(errors="replace").splitlines()[-1:] != ["BENCH PASS"]:
            raise SaifFailure(f"the workload run on the netlist did not pass, see {log}")
        windows = read_windows(log)
        with concurrent.futures.ThreadPoolExecutor(len(WINDOWS)) as pool:
            jobs = {name: pool.submit(simulate, args, name, end / TICKS_PER_NS, start)
                    for name, (start, end) in windows.items()}
            results = {name: job.result() for name, job in jobs.items()}
        netlist = args.netlist.read_text(errors="replace")
        netlist = netlist[netlist.index(f"module {args.top}"):]
        saifs = {}
        rows = []
        for name in WINDOWS:
            start, end = windows[name]
            nets, toggling = check_saif(results[name][1], end - start)
            saifs[name] = args.out / f"{args.top}_{name}.saif"
            pins = pin_level(results[name][1], netlist, saifs[name])
            cycles = (end - start) / TICKS_PER_NS / args.period_ns
            rows.append([name, f"{start / TICKS_PER_NS:.1f}", f"{end / TICKS_PER_NS:.1f}", f"{cycles:.0f}",
                         str(nets), str(toggling), str(pins)])
        if args.sta:
            with concurrent.futures.ThreadPoolExecutor(len(WINDOWS)) as pool:
                readings = list(pool.map(lambda name: read_back(args, name, saifs[name]), WINDOWS))
            for row, (share, cells_mw) in zip(rows, readings):
                row += [f"{share:.1%}", f"{cells_mw:.2f}"]
    except (SaifFailure, PowerFailure) as error:
        print(f"SAIF FAIL: {error}")
        return 1
    heading = ["window", "from_ns", "to_ns", "cycles", "nets", "toggling", "pins"]
    heading += ["read_back", "cells_mW"] if args.sta else []
    print("".join(f"{word:>11}" for word in heading))
    for row in rows:
        print("".join(f"{word:>11}" for word in row))
    print(f"scope {SCOPE.replace('.', '/')}, netlist {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
