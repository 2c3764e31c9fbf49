#!/usr/bin/env python3
# ============================================================================
# decodes.py  Register-map decodes found in the frozen netlist
# ============================================================================
"""Finds the nets of a flat netlist that compute the register-map decodes
which the ECO's read-back terms need, by their function.

The cones in front of the registers' D pins (all registers by default) are
evaluated for all 256 request addresses, each with several random values of
the other cone inputs. A net whose logic reaches the address alone, and
equals a decode for every address, is a copy of that decode. The nets of
each decode are written as Tcl; a decode with no net fails the run.

    decodes.py --liberty LIB --address PREFIX [--register NAME ..] NETLIST > OUT.tcl
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cone_check import OUTPUT_PINS, compile_function, cone, drivers_of, read_liberty, read_netlist  # noqa: E402

ADDRESSES = 256
SETTINGS  = 8
WORDS     = ADDRESSES * SETTINGS // 64

# ----------------------------------------------------------------------------
# Decodes
# ----------------------------------------------------------------------------
# Lines 0 to 5 sit at CTRL 0x00 to 0x05, and INFO at 0x18.
DECODES = {
    "index_0_low": lambda address: (address & 1) == 0,
    "index_2_low": lambda address: (address & 4) == 0,
    "line_2":      lambda address: (address & 7) == 2,
    "line_3":      lambda address: (address & 7) == 3,
    "ctrl_hit":    lambda address: address < 6,
    "info_hit":    lambda address: address == 0x18,
}


def pack(bits):
    """A list of 0/1 over all patterns -> numpy words"""
    words = np.zeros(WORDS, dtype=np.uint64)
    for index, bit in enumerate(bits):
        if bit:
            words[index // 64] |= np.uint64(1) << np.uint64(index % 64)
    return words


def unpack(words):
    return np.unpackbits(words.view(np.uint8), bitorder="little")


def support(net, instances, drivers, assigns, liberty):
    """The cone inputs that a net's logic reaches"""
    inputs, seen, stack = set(), set(), [net]
    while stack:
        net = stack.pop()
        while net in assigns and net not in drivers:
            net = assigns[net]
        if net in seen or net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            inputs.add(("port", net))
            continue
        cell, pins = instances[driver[0]]
        sequential, functions = liberty.get(cell, (None, {}))
        if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            continue
        if sequential is None or sequential or driver[1] not in functions:
            inputs.add(driver)
            continue
        stack.extend(input_net for input_pin, input_net in pins.items() if input_pin not in OUTPUT_PINS and input_net)
    return inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--register", action="append", help="instance of a register whose cone is searched; all by default")
    parser.add_argument("--address", required=True, help="register name of the request address, without [bit]")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist)
    drivers = drivers_of(instances)
    registers = arguments.register or sorted(
        name for name, (cell, pins) in instances.items() if liberty.get(cell, (False, {}))[0] and "D" in pins)
    order, inputs, seen = [], set(), set()
    for register in registers:
        if register not in instances:
            raise SystemExit(f"Error: no instance {register}")
        _, register_order, register_inputs = cone(register, instances, drivers, assigns, liberty)
        for gate in register_order:
            if gate not in seen:
                seen.add(gate)
                order.append(gate)
        inputs |= register_inputs

    # Pattern p holds address p % 256 and random values elsewhere.
    patterns = np.arange(ADDRESSES * SETTINGS)
    addresses = patterns % ADDRESSES
    random = np.random.default_rng(arguments.seed)
    values = {}
    found_bits = set()
    address_inputs = set()
    for key in sorted(inputs):
        instance, pin = key
        bit = None
        if instance.startswith(arguments.address + "[") and pin == "Q":
            bit = int(instance[len(arguments.address) + 1:].split("]")[0])
        if bit is not None:
            values[key] = pack((addresses >> bit) & 1)
            found_bits.add(bit)
            address_inputs.add(key)
        else:
            values[key] = pack(random.integers(0, 2, ADDRESSES * SETTINGS))
    if found_bits != set(range(8)):
        raise SystemExit(f"Error: the cone reads address bits {sorted(found_bits)}, not 0 to 7")

    ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
    zero = np.zeros(WORDS, dtype=np.uint64)

    def net_value(net):
        while net in assigns and net not in drivers:
            net = assigns[net]
        if net in ("1'b1", "1'h1"):
            return ones
        if net in ("1'b0", "1'h0"):
            return zero
        driver = drivers.get(net)
        if driver is None:
            return values[("port", net)]
        cell = instances[driver[0]][0]
        if cell.startswith("sg13g2_tiehi"):
            return ones
        if cell.startswith("sg13g2_tielo"):
            return zero
        return values[driver]

    compiled = {}
    for instance, pin in order:
        cell, pins = instances[instance]
        if (cell, pin) not in compiled:
            compiled[(cell, pin)] = compile_function(liberty[cell][1][pin])
        scope = {"ONES": ones, "ZERO": zero}
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS and input_net:
                scope[input_pin] = net_value(input_net)
        values[(instance, pin)] = eval(compiled[(cell, pin)], {}, scope)

    # A net follows the address alone if every setting of the other inputs
    # gives it the same value at each address.
    targets = {name: np.array([int(rule(address)) for address in range(ADDRESSES)], dtype=np.uint8)
               for name, rule in DECODES.items()}
    matches = {name: [] for name in DECODES}
    for instance, pin in order:
        net = instances[instance][1][pin]
        table = unpack(values[(instance, pin)]).reshape(SETTINGS, ADDRESSES)
        if not (table == table[0]).all():
            continue
        for name, target in targets.items():
            if (table[0] == target).all() and support(net, instances, drivers, assigns, liberty) <= address_inputs:
                matches[name].append(net)

    print(f"# decodes in the cones of {len(registers)} registers: {len(order)} gates, {len(inputs)} cone inputs")
    missing = [name for name, nets in matches.items() if not nets]
    for name, nets in matches.items():
        print(f"set decode({name}) {{{' '.join(sorted(nets))}}}")
    if missing:
        print(f"Error: no net computes {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
