#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Trace scan chains and shift them in simulation
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import constant_net, read_liberty, read_verilog

SCAN_DATA = "SCD"
SCAN_ENABLE = "SCE"
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
TEST_PORTS = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"]

# Behind a clock tree, a zero-delay flop model can pass its new Q to a flop
# whose clock edge comes a few delta cycles later, and some simulators then
# lose a bit. The copy of the cell models gives every flop output 100 ps.
Q_DELAY_NS = 0.1


class TraceError(Exception):
    pass


# ============================================================================
# Tracing
# ============================================================================

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.flops = {}
        self.other_sequential = []
        self.tied_off = []
        for name, instance in netlist.instances.items():
            cell = cells[instance.master]
            if not cell.sequential or cell.clock_gate:
                continue
            # Spare flops, clock tied off, lie on no chain
            if constant_net(netlist, cells, instance.pins[sorted(cell.clock_pins)[0]][0]):
                self.tied_off.append(name)
                continue
            if SCAN_DATA in cell.directions and SCAN_ENABLE in cell.directions:
                self.flops[name] = instance
            else:
                self.other_sequential.append(name)

    def cell(self, name):
        return self.cells[self.netlist.instances[name].master]

    def net(self, name, pin):
        bits = self.netlist.instances[name].pins.get(pin)
        return bits[0] if bits else None

    def clock_root(self, name):
        """Input port behind a flop's clock pin, and whether the edge is inverted."""
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        net = self.net(name, sorted(cell.clock_pins)[0])
        inverted = False
        for _ in range(256):
            if net is None:
                return None, inverted
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None, inverted
            source, pin = driver
            if source == "port":
                return pin, inverted
            if source == "assign":
                net = pin
                continue
            cell = self.cell(source)
            kind = cell.buffer_kind()
            if cell.clock_gate:
                net = self.net(source, sorted(cell.clock_pins)[0])
            elif kind is not None:
                inverted ^= kind == "inverter"
                net = self.net(source, cell.inputs()[0])
            else:
                return None, inverted
        return None, inverted

    def scan_stops(self, net):
        """Scan data pins and output ports reached from a net through buffers and inverters."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.netlist.loads.get(net, []):
                if load == "port":
                    stops.append(("port", pin, inverted))
                    continue
                if load == "assign":
                    pending.append((pin, inverted))
                    continue
                cell = self.cell(load)
                kind = cell.buffer_kind()
                if kind is not None:
                    pending.append((self.net(load, cell.outputs()[0]), inverted ^ (kind == "inverter")))
                elif load in self.flops and pin == SCAN_DATA:
                    stops.append((load, pin, inverted))
        return [stop for stop in stops if stop[0] != "port" or stop[1].startswith("scan_out[")]

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        if self.netlist.driver.get(net) != ("port", net):
            raise TraceError(f"no input port {net}")
        order = []
        inverted = False
        visited = set()
        while True:
            stops = self.scan_stops(net)
            if not stops:
                after = order[-1] if order else net
                raise TraceError(f"breaks after {after}: its output reaches no scan data pin or scan_out")
            if len(stops) > 1:
                names = ", ".join(stop[1] if stop[0] == "port" else stop[0] for stop in stops[:3])
                raise TraceError(f"forks after {order[-1] if order else net} into {names}")
            target, pin, flip = stops[0]
            inverted ^= flip
            if target == "port":
                if pin != f"scan_out[{chain}]":
                    raise TraceError(f"ends on {pin} after {len(order)} flops")
                return order, inverted
            if target in visited:
                raise TraceError(f"loops back to {target} after {len(order)} flops")
            visited.add(target)
            order.append(target)
            cell = self.cell(target)
            outputs = [pin for pin in cell.outputs() if self.net(target, pin)]
            if len(outputs) != 1:
                raise TraceError(f"{target} drives {len(outputs)} outputs")
            net = self.net(target, outputs[0])
            if cell.functions.get(outputs[0], "").replace(" ", "") in ("IQN", "!IQ"):
                inverted = not inverted


# ============================================================================
# Simulation inputs
# ============================================================================

def delayed_cell_models(source, target):
    with open(source) as stream:
        text = stream.read()
    module = re.compile(r"(module\s+(sg13g2_s?df\w+).*?endmodule)", re.DOTALL)

    def delay(match):
        body = re.sub(r"\bbuf\s*\((Q(?:_N)?)\s*,", rf"buf #({Q_DELAY_NS}) (\1,", match.group(1))
        return body

    text, count = module.subn(delay, text)
    if count == 0:
        raise SystemExit(f"scan_shift: no flop models found in {source}")
    with open(target, "w") as stream:
        stream.write(text)


def dut_include(netlist, chains, lengths, inversions, path):
    lines = [f"localparam int CHAINS = {chains};"]
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};")
    lines.append("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(value)) for value in inversions) + "};")
    lines.append(f"logic [{chains - 1}:0] scan_in = '0;")
    lines.append(f"wire  [{chains - 1}:0] scan_out;")
    for port, direction in netlist.ports.items():
        if port in TEST_PORTS:
            continue
        width = netlist.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"logic {vector}{port} = '0;")
        else:
            lines.append(f"wire  {vector}{port};")
    connections = ",\n  ".join(f".{port}({port})" for port in netlist.ports)
    lines.append(f"{netlist.module} dut (\n  {connections}\n);")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True, help="the kit's standard-cell Verilog")
    parser.add_argument("--models", nargs="*", default=[], help="primitives and macro models")
    parser.add_argument("--simulator", required=True, help="simulator command, with {top} and {seed} to fill in")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.build, exist_ok=True)
    cells = read_liberty(arguments.liberty)
    netlist = read_verilog(arguments.netlist, cells)
    design = Design(netlist, cells)
    print(f"scan_shift: {arguments.netlist}: {len(netlist.instances)} instances, {len(design.flops)} scan flops, "
          f"{len(design.tied_off)} flops with a tied-off clock set aside")

    failures = []
    if design.other_sequential:
        failures.append(f"{len(design.other_sequential)} sequential cells are not scan flops, "
                        f"such as {design.other_sequential[0]}")

    if "scan_in" not in netlist.widths or "scan_out" not in netlist.widths:
        print("scan_shift: FAIL, the netlist has no scan_in or scan_out bus")
        return 1
    chains = len(netlist.port_bits("scan_in"))
    if chains != len(CHAIN_CLOCKS):
        failures.append(f"{chains} scan inputs, expected {len(CHAIN_CLOCKS)}")

    # Trace
    lengths = []
    inversions = []
    clocks = []
    notes = {}
    orders = []
    on_chain = {}
    for chain in range(chains):
        try:
            order, inverted = design.trace(chain)
        except TraceError as error:
            notes[chain] = str(error)
            lengths.append(-1)
            inversions.append(False)
            clocks.append("-")
            orders.append([])
            continue
        orders.append(order)
        for flop in order:
            if flop in on_chain:
                notes[chain] = f"{flop} also lies on chain {on_chain[flop]}"
            on_chain[flop] = chain
        roots = {design.clock_root(flop) for flop in order}
        ports = sorted({str(port) for port, _ in roots})
        falling = sum(1 for _, edge in roots if edge)
        if len(ports) != 1:
            notes[chain] = f"flops of {len(ports)} clocks ({', '.join(ports)})"
        elif chain < len(CHAIN_CLOCKS) and ports[0] != CHAIN_CLOCKS[chain]:
            notes[chain] = f"on {ports[0]}, expected {CHAIN_CLOCKS[chain]}"
        if falling:
            notes[chain] = "falling-edge flops on the chain"
        lengths.append(len(order))
        inversions.append(inverted)
        clocks.append(ports[0] if len(ports) == 1 else "mixed")

    with open(os.path.join(arguments.build, "chains.txt"), "w") as listing:
        for chain, order in enumerate(orders):
            listing.write(f"chain {chain} {len(order)}\n")
            listing.writelines(f"  {flop}\n" for flop in order)

    missing = sorted(set(design.flops) - set(on_chain))
    if missing:
        failures.append(f"{len(missing)} scan flops lie on no chain, such as {missing[0]}")
    traced = time.time()
    print(f"scan_shift: traced {sum(length for length in lengths if length > 0)} flops in "
          f"{sum(1 for length in lengths if length >= 0)} chains in {traced - started:.1f} s")

    # Simulate
    models = os.path.join(arguments.build, "cells_q_delay.v")
    delayed_cell_models(arguments.cell_models, models)
    dut_include(netlist, chains, lengths, inversions, os.path.join(arguments.build, "scan_shift_dut.svh"))
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    command = shlex.split(arguments.simulator.format(top="scan_shift_tb", seed=arguments.seed))
    command += ["-I", arguments.build]
    for model in [models] + arguments.models:
        command += ["-v", model]
    command += [arguments.netlist, testbench, f"+seed={arguments.seed}"]
    log_path = os.path.join(arguments.build, "scan_shift.log")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    simulated = time.time()

    results = {}
    cycles = None
    with open(log_path) as log:
        for line in log:
            match = re.match(r"scan chain (\d+) length (-?\d+) compared (\d+) random_errors (\d+) "
                             r"zero_errors (\d+) one_errors (\d+) unknown (\d+) first_bad_cycle (-?\d+) (PASS|FAIL)", line)
            if match:
                results[int(match.group(1))] = match.groups()[1:]
            match = re.match(r"scan shift cycles (\d+)", line)
            if match:
                cycles = int(match.group(1))
    if cycles is None:
        failures.append(f"the simulation gave no result (exit {status}), see {log_path}")

    # Report
    print(f"{'chain':<6}{'clock':<10}{'length':>7}{'compared':>10}{'mismatches':>12}{'x':>6}  result")
    for chain in range(chains):
        result = results.get(chain)
        note = notes.get(chain)
        length = lengths[chain] if lengths[chain] >= 0 else "-"
        compared, random, zeros, ones, unknown = result[1:6] if result else ["-"] * 5
        passed = result is not None and result[-1] == "PASS" and note is None
        mismatches = f"{random}/{zeros}/{ones}"
        print(f"{chain:<6}{clocks[chain]:<10}{length:>7}{compared:>10}{mismatches:>12}{unknown:>6}  "
              f"{'PASS' if passed else 'FAIL'}")
        if note:
            failures.append(f"chain {chain} failed tracing: {note}")
        elif result is None:
            failures.append(f"chain {chain} gave no simulation result")
        elif not passed:
            failures.append(f"chain {chain} failed in simulation: {random} random, {zeros} zero and {ones} one "
                            f"mismatches, {unknown} unknown, the first at cycle {result[6]}")

    print("mismatches are counted in the random pattern, the zeros and the ones; x counts unknown outputs")
    for chain, inverted in enumerate(inversions):
        if inverted:
            print(f"scan_shift: chain {chain} inverts, and its output is compared with the inverted pattern")
    if status != 0 and cycles is not None:
        failures.append(f"the simulator exited with {status}, see {log_path}")
    print(f"scan_shift: {cycles} shift cycles, trace {traced - started:.1f} s, simulation {simulated - traced:.1f} s")
    if failures:
        for failure in failures:
            print(f"scan_shift: {failure}")
        print("scan_shift: FAIL")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
