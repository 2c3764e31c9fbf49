#!/usr/bin/env python3
# ============================================================================
# liberty_readback.py  Liberty views against the routed block's own timing
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "fast", "typical")
VIEWS = ("liberty", "routed")
CLOCKS = ("clk", "ring_clk")
SCRIPT = Path(__file__).with_suffix(".tcl")
LATENCIES = [(clock, f"latency_{edge}_{bound}") for clock in CLOCKS for edge in ("rise", "fall") for bound in ("min", "max")]
FIGURES = [
    ("rx0_sample[0]", "setup"), ("rx0_sample[0]", "hold"),
    ("sym_valid", "setup"), ("sym_valid", "hold"),
    ("dec_ready", "setup"), ("dec_ready", "hold"),
    ("ring_in_data[0]", "setup"), ("ring_in_data[0]", "hold"),
    ("tx0_sample[0]", "output_max"), ("tx0_sample[0]", "output_min"),
    ("dec_valid", "output_max"), ("dec_valid", "output_min"),
    ("sym_ready", "output_max"), ("sym_ready", "output_min"),
    ("ring_out_data[0]", "output_max"), ("ring_out_data[0]", "output_min"),
]

# Allowed difference between view and routed block, in ns
LATENCY_TOLERANCE = 0.002
PORT_TOLERANCE    = 0.005


class ReadbackFailure(Exception):
    pass


def write_wrapper(netlist, top, path):
    text = netlist.read_text(errors="replace")
    header = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ReadbackFailure(f"no module {top} in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    declared = {match.group(3): (match.group(1), match.group(2) or "")
                for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)}
    missing = [port for port in ports if port not in declared]
    if missing:
        raise ReadbackFailure(f"ports without a declaration in {netlist}: {' '.join(missing[:5])}")
    lines = [f"module readback_top ({', '.join(ports)});"]
    lines += ["  " + " ".join(word for word in (*declared[port], port) if word) + ";" for port in ports]
    lines.append(f"  {top} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Latency bounds of report_clock_latency, rise to rise and fall to fall
def read_latency(report):
    bounds = {}
    edge = None
    for line in report.read_text().splitlines():
        header = re.match(r"^(rise|fall) -> (rise|fall)$", line)
        if header:
            edge = header.group(1) if header.group(1) == header.group(2) else None
            continue
        latency = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", line)
        if latency and edge:
            bounds[edge] = (float(latency.group(1)), float(latency.group(2)))
    return bounds


def run_session(args, view, corner):
    log = args.out / f"{view}_{corner}.log"
    environment = dict(os.environ, READBACK_VIEW=view, READBACK_CORNER=corner, READBACK_DIR=str(args.out),
                       READBACK_LIB=str(args.views / f"{args.top}_{corner}.lib"), LAYOUT_DIR=str(args.layout))
    reports = {(clock, prefix): args.out / f"latency_{view}_{corner}_{clock}{suffix}.txt"
               for clock in CLOCKS for suffix, prefix in (("", "latency"), ("_derated", "derated"))}
    for report in reports.values():
        report.unlink(missing_ok=True)
    command = shlex.split(args.sta) + [str(SCRIPT)]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    text = log.read_text(errors="replace")
    if status != 0:
        raise ReadbackFailure(f"the {view} session at {corner} failed (exit {status}), see {log}")
    figures = {}
    for port, kind, value in re.findall(r"^FIGURE (\S+) (\w+) (-?[\d.]+)$", text, re.M):
        figures[(port, kind)] = float(value)
    for (clock, prefix), report in reports.items():
        if not report.exists():
            raise ReadbackFailure(f"the {view} session at {corner} wrote no {report.name}, see {log}")
        for edge, bounds in read_latency(report).items():
            figures[(clock, f"{prefix}_{edge}_min")], figures[(clock, f"{prefix}_{edge}_max")] = bounds
    wanted = FIGURES + LATENCIES + [(clock, kind.replace("latency", "derated")) for clock, kind in LATENCIES]
    missing = [f"{port} {kind}" for port, kind in wanted if (port, kind) not in figures]
    if missing:
        raise ReadbackFailure(f"the {view} session at {corner} gave no {', '.join(missing[:4])}, see {log}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Liberty views read back against the routed block")
    parser.add_argument("--top", default="kadina_cap")
    parser.add_argument("--layout", type=Path, required=True, help="layout folder with final.v and the SPEF")
    parser.add_argument("--views", type=Path, required=True, help="folder of the Liberty views")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        write_wrapper(args.layout / "final.v", args.top, args.out / "readback_top.v")
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            jobs = {(view, corner): pool.submit(run_session, args, view, corner) for view in VIEWS for corner in CORNERS}
            jobs[("ideal", "slow")] = pool.submit(run_session, args, "ideal", "slow")
            results = {key: job.result() for key, job in jobs.items()}
    except ReadbackFailure as error:
        print(f"READBACK FAIL: {error}")
        return 1

    rows = LATENCIES + FIGURES
    header = f"{'pin':18}{'figure':18}" + "".join(f"{corner + ' lib':>12}{'routed':>9}{'diff':>8}" for corner in CORNERS)
    header += f"{'slow ideal':>12}"
    lines = ["Times in ns. setup and hold at the block pin, output_max and output_min from the clock edge at the",
             "block's clock pin, latency from the clock pin to the register and SRAM clock pins without derates",
             f"on either side. Allowed difference {LATENCY_TOLERANCE:.3f} on latency, {PORT_TOLERANCE:.3f} on the ports.",
             "The last column reads the slow Liberty view with the top's clocks ideal.", "", header]
    misses = []
    for port, kind in rows:
        tolerance = LATENCY_TOLERANCE if kind.startswith("latency") else PORT_TOLERANCE
        cells = ""
        for corner in CORNERS:
            liberty = results[("liberty", corner)][(port, kind)]
            routed = results[("routed", corner)][(port, kind)]
            cells += f"{liberty:12.3f}{routed:9.3f}{round(liberty - routed, 3) or 0.0:8.3f}"
            if round(abs(liberty - routed), 4) > tolerance:
                misses.append(f"{port} {kind} at {corner} (view {liberty:.4f}, routed {routed:.4f}, {tolerance:.3f} allowed)")
        cells += f"{results[('ideal', 'slow')][(port, kind)]:12.3f}"
        lines.append(f"{port:18}{kind:18}{cells}")

    lines += ["", "Routed block with its own 5% derates, not compared:", ""]
    lines.append(f"{'pin':18}{'figure':18}" + "".join(f"{corner:>12}" for corner in CORNERS))
    for clock, kind in LATENCIES:
        derated = kind.replace("latency", "derated")
        lines.append(f"{clock:18}{kind:18}" + "".join(f"{results[('routed', corner)][(clock, derated)]:12.3f}" for corner in CORNERS))

    lines.append("")
    if misses:
        lines.append(f"READBACK FAIL: {len(misses)} figures outside their tolerance: {'; '.join(misses)}")
    else:
        lines.append(f"READBACK PASS: {len(rows) * len(CORNERS)} figures within their tolerance")
    (args.out / "readback.txt").write_text("\n".join(lines) + "\n")
    print(*lines, sep="\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
