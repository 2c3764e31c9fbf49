#!/usr/bin/env python3
# ============================================================================
# gating_share.py  Share of flops clocked through a clock gate
# ============================================================================

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import constant_net, read_liberty, read_verilog

LEAST_SHARE_PCT = 90.0


def clock_path(netlist, cells, net):
    """First clock gate met going back from a clock net through buffers and
    inverters, and the input port at the root of the path."""
    gate = None
    for _ in range(256):
        driver = netlist.driver.get(net)
        if driver is None:
            return gate, None
        source, pin = driver
        if source == "port":
            return gate, pin
        if source == "assign":
            net = pin
            continue
        instance = netlist.instances[source]
        cell = cells[instance.master]
        if cell.clock_gate:
            if gate is None:
                gate = source
            net = instance.pins[sorted(cell.clock_pins)[0]][0]
        elif cell.buffer_kind() is not None:
            net = instance.pins[cell.inputs()[0]][0]
        else:
            return gate, None
    return gate, None


def main():
    parser = argparse.ArgumentParser(description="Clock-gating share of a gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--least", type=float, default=LEAST_SHARE_PCT, help="least share in percent")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = read_verilog(arguments.netlist, cells)

    # Flops by clock
    flops = Counter()
    gated = Counter()
    gates = set()
    feeding = Counter()
    unknown = []
    tied_off = []
    for name, instance in netlist.instances.items():
        cell = cells[instance.master]
        if not cell.sequential or cell.clock_gate:
            continue
        clock_pin = sorted(cell.clock_pins)[0]
        # Spare flops have their clock tied off and are no functional flops.
        if constant_net(netlist, cells, instance.pins[clock_pin][0]):
            tied_off.append(name)
            continue
        gate, root = clock_path(netlist, cells, instance.pins[clock_pin][0])
        if root is None:
            unknown.append(name)
            root = "(no port)"
        flops[root] += 1
        if gate is not None:
            gated[root] += 1
            feeding[gate] += 1
    for name, instance in netlist.instances.items():
        if cells[instance.master].clock_gate:
            gates.add(name)

    # Report
    print(f"gating_share: {arguments.netlist}")
    print(f"{'clock':<12}{'flops':>8}{'gated':>8}{'share':>9}")
    for root in sorted(flops):
        share = 100.0 * gated[root] / flops[root]
        print(f"{root:<12}{flops[root]:>8}{gated[root]:>8}{share:>8.1f}%")
    total = sum(flops.values())
    total_gated = sum(gated.values())
    share = 100.0 * total_gated / total if total else 0.0
    print(f"{'total':<12}{total:>8}{total_gated:>8}{share:>8.1f}%")
    print(f"clock gates {len(gates)}, of which {len(feeding)} clock flops; "
          f"largest gate fan-out {max(feeding.values()) if feeding else 0} flops")
    print(f"flops with a tied-off clock, not counted: {len(tied_off)}")

    failed = False
    if unknown:
        print(f"gating_share: {len(unknown)} flops have no clock port behind them, such as {unknown[0]}")
        failed = True
    if total == 0:
        print("gating_share: no flops found")
        failed = True
    elif share < arguments.least:
        print(f"gating_share: {share:.1f}% of the flops are gated, below {arguments.least:.0f}%")
        failed = True
    print("gating_share: FAIL" if failed else "gating_share: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
