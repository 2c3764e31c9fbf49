# ============================================================================
# scan_shift_netlist.py  Flat gate-level netlist and Liberty cell reader
# ============================================================================

import re
from collections import defaultdict

# ============================================================================
# Liberty
# ============================================================================

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = set()

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def buffer_kind(self):
        """'buffer' or 'inverter' for a one-input, one-output identity cell."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[ ()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open(path) as stream:
            for line in stream:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line:
                    for _ in range(line.count("}") - line.count("{")):
                        if stack:
                            stack.pop()
                    if len(stack) < 2:
                        cell = None
                    continue
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if not attribute or cell is None:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                kinds = [kind for kind, _ in stack[2:]]
                if key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell.clock_gate = True
                elif kinds and kinds[0] in ("pin", "bus") and len(kinds) == 1:
                    pin = stack[2][1]
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
    return cells


# ============================================================================
# Verilog
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable netlist text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind)
    if position != len(text):
        raise ValueError(f"unreadable netlist text at offset {position}")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """One flat module. Nets are bit names: 'bus[3]', '\\escaped[3]', or a constant '1'b0'."""

    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.driver = {}
        self.loads = defaultdict(list)

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def _expression(stream, netlist):
    """Bit names of one connection, most significant first."""
    kind, value = next(stream)
    if kind == "punct" and value == "{":
        bits = []
        while True:
            bits.extend(_expression(stream, netlist))
            kind, value = next(stream)
            if value == "}":
                return bits
            if value != ",":
                raise ValueError(f"unexpected {value} in a concatenation")
    if kind == "number":
        width, _, digits = value.partition("'")
        count = int(width) if width else 1
        base = digits[0].lower()
        digits = digits[1:].replace("_", "")
        if base == "b" and len(digits) == count:
            return [f"1'b{digit}" for digit in digits]
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [f"1'b{(number >> index) & 1}" for index in range(count - 1, -1, -1)]
    name = value
    kind, value = stream.peek()
    if value == "[":
        next(stream)
        high = int(next(stream)[1])
        kind, value = next(stream)
        if value == ":":
            low = int(next(stream)[1])
            next(stream)
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{name}[{high}]"]
    if name in netlist.widths:
        return netlist.port_bits(name)
    return [name]


class _Stream:
    def __init__(self, iterator):
        self.iterator = iterator
        self.pending = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.pending:
            return self.pending.pop()
        return next(self.iterator)

    def peek(self):
        if not self.pending:
            self.pending.append(next(self.iterator))
        return self.pending[-1]


def _range(stream):
    next(stream)
    high = int(next(stream)[1])
    next(stream)
    low = int(next(stream)[1])
    next(stream)
    return high, low


def read_verilog(path, cells):
    with open(path) as source:
        text = source.read()
    stream = _Stream(tokens(text))
    netlist = Netlist()

    for kind, value in stream:
        if value == "module":
            netlist.module = next(stream)[1]
            while next(stream)[1] != ";":
                pass
        elif value in ("input", "output", "inout", "wire"):
            width = None
            if stream.peek()[1] == "[":
                width = _range(stream)
            while True:
                name = next(stream)[1]
                if value != "wire":
                    netlist.ports[name] = value
                if width is not None:
                    netlist.widths[name] = width
                separator = next(stream)[1]
                if separator == ";":
                    break
        elif value == "assign":
            target = _expression(stream, netlist)
            next(stream)
            source = _expression(stream, netlist)
            next(stream)
            netlist.assigns.extend(zip(target, source))
        elif value == "endmodule":
            break
        elif kind in ("name", "escaped"):
            master = value
            name = next(stream)[1]
            if next(stream)[1] != "(":
                raise ValueError(f"instance {name} of {master} is not in the expected form")
            instance = Instance(name, master)
            while True:
                kind, value = next(stream)
                if value == ")":
                    break
                if value == ",":
                    continue
                pin = next(stream)[1]
                next(stream)
                if stream.peek()[1] == ")":
                    next(stream)
                    continue
                instance.pins[pin] = _expression(stream, netlist)
                next(stream)
            next(stream)
            netlist.instances[name] = instance
        else:
            raise ValueError(f"unexpected {value} in the netlist")

    # Connectivity
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            raise ValueError(f"no Liberty cell {instance.master} for {instance.name}")
        for pin, bits in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise ValueError(f"{instance.master} has no pin {pin}")
            if len(bits) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for pin_bit, net in zip(names, bits):
                if direction == "output":
                    netlist.driver[net] = (instance.name, pin_bit)
                else:
                    netlist.loads[net].append((instance.name, pin_bit))
    for target, source in netlist.assigns:
        netlist.driver[target] = ("assign", source)
        netlist.loads[source].append(("assign", target))
    for port, direction in netlist.ports.items():
        for bit in netlist.port_bits(port):
            if direction == "input":
                netlist.driver[bit] = ("port", bit)
            else:
                netlist.loads[bit].append(("port", bit))
    return netlist


def constant_net(netlist, cells, net):
    """True for a constant bit, or a net that a tie cell drives through assigns."""
    for _ in range(64):
        if net is None:
            return False
        if re.fullmatch(r"\d*'[bB][01]", net):
            return True
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        if driver[0] != "assign":
            break
        net = driver[1]
    else:
        return False
    source, pin = driver
    cell = cells[netlist.instances[source].master]
    return not cell.inputs() and cell.functions.get(pin, "").strip() in ("0", "1")
