#!/usr/bin/env python3
# ============================================================================
# cone_check.py  Exhaustive comparison of register next states in two netlists
# ============================================================================
"""Proves that named registers load the same next state in two flat
netlists of library cells, by evaluating the combinational cone in front of
each register's D pin for every value of the cone's inputs.

A cone ends at register outputs, macro outputs, tie cells and ports. Both
netlists must give the same set of cone inputs, named by instance and pin,
and at most 32 of them. Every gate of a cone must be a combinational cell
with a Liberty function. Anything else, and any difference, fails.

    cone_check.py --liberty LIB --registers PATTERN REFERENCE.v CANDIDATE.v
"""

import argparse
import multiprocessing
import re
import sys
import time

import numpy as np

OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    """cell -> (sequential, {output pin: function text})"""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth, index = 1, start
        while depth:
            character = text[index]
            depth += character == "{"
            depth -= character == "}"
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth, end = 1, pin.end()
            while depth:
                depth += body[end] == "{"
                depth -= body[end] == "}"
                end += 1
            pin_body = re.sub(r"\{[^{}]*\}", "", body[pin.end():end - 1])
            while re.search(r"\{[^{}]*\}", pin_body):
                pin_body = re.sub(r"\{[^{}]*\}", "", pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r'function\s*:\s*"([^"]+)"', pin_body)
            if direction and direction.group(1) == "output" and function:
                functions[pin.group(1)] = function.group(1)
        cells[name] = (sequential, functions)
    return cells


def compile_function(text):
    """Liberty function text -> Python expression on numpy words"""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b'", r"(~\1)", expression)
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZERO", expression))
    return compile(expression.strip(), text, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    """instances -> (cell, {pin: net}); nets -> driver (instance, pin)"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, pins)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", text, re.M):
        assigns[left.strip()] = right.strip()
    return instances, assigns


def drivers_of(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return drivers


def cone(name, instances, drivers, assigns, liberty):
    """The gates in front of register name's D pin in evaluation order, and
    the cone's inputs as (instance, pin) or port net names."""
    cell, pins = instances[name]
    start = pins.get("D")
    if not start:
        raise SystemExit(f"Error: {name} ({cell}) has no D pin")
    order, inputs, state = [], set(), {}
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        if net in assigns and net not in drivers:
            target = assigns[net]
            if target in ("1'b0", "1'b1", "1'h0", "1'h1"):
                state[net] = "done"
                continue
            if not expanded:
                stack.append((net, True))
                stack.append((target, False))
            else:
                state[net] = "done"
            continue
        if state.get(net) == "done":
            continue
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            state[net] = "done"
            continue
        driver = drivers.get(net)
        if driver is None:
            inputs.add(("port", net))
            state[net] = "done"
            continue
        instance, pin = driver
        gate_cell, gate_pins = instances[instance]
        sequential, functions = liberty.get(gate_cell, (None, {}))
        if sequential is None or sequential or gate_cell.startswith("RM_") or pin not in functions:
            if gate_cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
                state[net] = "done"
                continue
            inputs.add((instance, pin))
            state[net] = "done"
            continue
        if expanded:
            order.append((instance, pin))
            state[net] = "done"
            continue
        if state.get(net) == "open":
            raise SystemExit(f"Error: a loop through {instance} in the cone of {name}")
        state[net] = "open"
        stack.append((net, True))
        for input_pin, input_net in gate_pins.items():
            if input_pin not in OUTPUT_PINS and input_net:
                stack.append((input_net, False))
    return start, order, inputs


# ----------------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------------
WORDS = 1 << 16  # 64-bit words in one block: 2^22 input values


def input_words(position, block):
    """The values of input number position over one block of words"""
    if position < 6:
        pattern = 0
        for bit in range(64):
            if (bit >> position) & 1:
                pattern |= 1 << bit
        return np.full(WORDS, pattern, dtype=np.uint64)
    index = np.arange(WORDS, dtype=np.uint64) + np.uint64(block * WORDS)
    bits = (index >> np.uint64(position - 6)) & np.uint64(1)
    return (np.uint64(0) - bits).astype(np.uint64)


def evaluate(design, names, block):
    instances, drivers, assigns, liberty, cones, compiled = design
    values = {}
    for position, key in enumerate(names):
        values[key] = input_words(position, block)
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
        instance, pin = driver
        cell = instances[instance][0]
        if cell.startswith("sg13g2_tiehi"):
            return ones
        if cell.startswith("sg13g2_tielo"):
            return zero
        return values[driver]

    results = []
    for register, (start, order, _) in cones:
        for instance, pin in order:
            if (instance, pin) in values:
                continue
            cell, pins = instances[instance]
            scope = {"ONES": ones, "ZERO": zero}
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS and input_net:
                    scope[input_pin] = net_value(input_net)
            values[(instance, pin)] = eval(compiled[(cell, pin)], {}, scope)
        results.append(net_value(start))
    return results


DESIGNS = {}


def block_differences(task):
    block, bits = task
    reference = evaluate(DESIGNS["reference"], DESIGNS["names"], block)
    candidate = evaluate(DESIGNS["candidate"], DESIGNS["names"], block)
    differences = []
    for index, (left, right) in enumerate(zip(reference, candidate)):
        diff = left ^ right
        if bits < 6:
            diff &= np.uint64((1 << (1 << bits)) - 1)
        count = int(np.unpackbits(diff.view(np.uint8)).sum())
        differences.append(count)
    return differences


def read_liberty_cache(liberty, cell):
    """A register of the patterns is a sequential cell of the library."""
    return liberty.get(cell, (False, {}))[0]


def prepare(path, patterns, liberty):
    instances, assigns = read_netlist(path)
    drivers = drivers_of(instances)
    wildcards = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
    registers = sorted(name for name in instances
                       if any(wildcard.match(re.sub(r"\$_\w+$", "", name)) for wildcard in wildcards)
                       and read_liberty_cache(liberty, instances[name][0]))
    cones, compiled, inputs = [], {}, set()
    for register in registers:
        start, order, cone_inputs = cone(register, instances, drivers, assigns, liberty)
        for instance, pin in order:
            cell = instances[instance][0]
            compiled[(cell, pin)] = compile_function(liberty[cell][1][pin])
        cones.append((register, (start, order, cone_inputs)))
        inputs |= cone_inputs
    return (instances, drivers, assigns, liberty, cones, compiled), registers, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", action="append", required=True,
                        help="instance name pattern, * as wildcard")
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    started = time.time()

    liberty = read_liberty(arguments.liberty)
    reference, reference_registers, reference_inputs = prepare(arguments.reference, arguments.registers, liberty)
    candidate, candidate_registers, candidate_inputs = prepare(arguments.candidate, arguments.registers, liberty)
    if not reference_registers:
        raise SystemExit("Error: no register matches " + " ".join(arguments.registers))
    if reference_registers != candidate_registers:
        missing = sorted(set(reference_registers) ^ set(candidate_registers))
        raise SystemExit(f"Error: the netlists hold different registers: {missing[:5]}")
    if reference_inputs != candidate_inputs:
        only = sorted(reference_inputs ^ candidate_inputs)
        raise SystemExit(f"Error: the cones have different inputs: {only[:6]}")
    names = sorted(reference_inputs)
    bits = len(names)
    if bits > 32:
        raise SystemExit(f"Error: {bits} cone inputs, more than 32")
    gates = [len({gate for _, (_, order, _) in design[4] for gate in order}) for design in (reference, candidate)]
    print(f"cone_check: {len(reference_registers)} registers, {bits} cone inputs, "
          f"{gates[0]} and {gates[1]} gates")
    for instance, pin in names:
        print(f"  input {instance}/{pin}")

    DESIGNS.update(reference=reference, candidate=candidate, names=names)
    blocks = max(1, (1 << bits) // (WORDS * 64))
    with multiprocessing.Pool(arguments.processes) as pool:
        totals = [0] * len(reference_registers)
        for differences in pool.imap_unordered(block_differences, [(block, bits) for block in range(blocks)]):
            totals = [a + b for a, b in zip(totals, differences)]
    failed = [(name, count) for name, count in zip(reference_registers, totals) if count]
    print(f"cone_check: {1 << bits} input values in {blocks} blocks, {time.time() - started:.0f} s")
    for name, count in failed:
        print(f"  DIFFERENT {name}: {count} input values")
    if failed:
        print(f"cone_check: FAIL, {len(failed)} of {len(reference_registers)} registers differ")
        return 1
    print(f"cone_check: PASS, {len(reference_registers)} next states equal for every input value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
