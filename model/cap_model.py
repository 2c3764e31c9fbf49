# ============================================================================
# cap_model.py  Bit-exact transaction model of kadina_cap
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LINES = 6
ALIGN_SHIFT = 8
LEVEL_SCALE = 1024
TX_TAPS = 24

RXI, RXQ, ECI, ECQ, FBI, FBQ = range(6)


@dataclass(frozen=True)
class Section:
    name: str
    taps: int
    kind: str        # "rx", "ec" or "fb"
    rail: int        # 0 is I, 1 is Q
    exponent: int    # field of the EXP register


SECTIONS = (
    Section("RXI", 32, "rx", 0, 0),
    Section("RXQ", 32, "rx", 1, 1),
    Section("ECI", 24, "ec", 0, 2),
    Section("ECQ", 24, "ec", 1, 2),
    Section("FBI", 16, "fb", 0, 3),
    Section("FBQ", 16, "fb", 1, 3),
)

START_COEFFICIENTS = {(RXI, 16): 0x4000, (RXQ, 17): 0x4000}

# register map
CTRL_BASE = 0x00
EXP_BASE = 0x08
STAT_BASE = 0x10
INFO = 0x18
MBIST = 0x19
TXI_BASE = 0x20
TXQ_BASE = 0x38

CTRL_ENABLE = 1 << 0
CTRL_CAP64 = 1 << 1
CTRL_FREEZE = 1 << 2

STAT_IN_SERVICE = 1 << 0
STAT_STARTING = 1 << 1
FLAG_DEC_OVERFLOW = 1 << 8
FLAG_TX_UNDERRUN = 1 << 9
FLAG_SYM_DROP = 1 << 10
FLAG_RX_OVERRUN = 1 << 11
FLAGS = FLAG_DEC_OVERFLOW | FLAG_TX_UNDERRUN | FLAG_SYM_DROP | FLAG_RX_OVERRUN

MBIST_START = 1 << 0
MBIST_RUNNING = 1 << 0
MBIST_DONE = 1 << 1
MBIST_FAIL_SHIFT = 8

STATUS_DONE = 0x01
STATUS_REFUSED = 0x03
STATUS_NOT_READY = 0x05

OP_WRITE = 0b01
OP_READ = 0b10


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    """Right shift with rounding half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clip(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def code_to_level(code):
    return 2 * code + 1


def pair_from_symbol(symbol):
    """Levels (I, Q) of a 6-bit symbol code {vI, vQ}."""
    return (code_to_level(to_signed(symbol >> 3, 3)), code_to_level(to_signed(symbol, 3)))


def symbol_from_codes(code_i, code_q):
    return ((code_i & 7) << 3) | (code_q & 7)


# ----------------------------------------------------------------------------
# Line configuration
# ----------------------------------------------------------------------------

@dataclass
class LineConfig:
    cap64: bool = False
    freeze: bool = False
    exponents: tuple = (0, 0, 0, 0)    # RX-I, RX-Q, EC, DFE

    @classmethod
    def from_registers(cls, ctrl, exp):
        return cls(bool(ctrl & CTRL_CAP64), bool(ctrl & CTRL_FREEZE),
                   tuple((exp >> (4 * field_index)) & 0xF for field_index in range(4)))

    def apply_write(self, address, data):
        """A CTRL or EXP write of this line, as seen from the next pass on."""
        if address < EXP_BASE:
            self.cap64 = bool(data & CTRL_CAP64)
            self.freeze = bool(data & CTRL_FREEZE)
        else:
            self.exponents = tuple((data >> (4 * field_index)) & 0xF for field_index in range(4))


@dataclass
class PassResult:
    symbol: int                 # decision codes {vI, vQ}
    y: tuple
    error: tuple
    transmit: list
    underrun: bool


# ----------------------------------------------------------------------------
# One line
# ----------------------------------------------------------------------------

class Line:
    """The state of one line from its start pass on."""

    def __init__(self, tx_coefficients):
        self.tx_i = list(tx_coefficients[0])
        self.tx_q = list(tx_coefficients[1])
        self.start_pass()

    # start pass
    def start_pass(self):
        self.coefficients = [[START_COEFFICIENTS.get((index, tap), 0) for tap in range(section.taps)]
                             for index, section in enumerate(SECTIONS)]
        self.entries = [[0 if section.kind == "rx" else (0, 0) for _ in range(section.taps)]
                        for section in SECTIONS]
        self.errors = (0, 0)
        self.decision = (0, 0)
        self.history = [(0, 0)] * 6
        self.passes = 0

    # operands
    def operand(self, section, tap, entry):
        if section.kind == "rx":
            return entry
        return entry[tap & 1] * LEVEL_SCALE

    def new_entries(self, section, older, newer, pair):
        if section.kind == "rx":
            return (newer, older)
        if section.kind == "ec":
            return (pair, pair)
        return (self.decision, self.decision)

    def shift(self, section, old_entries, fresh):
        return [fresh[tap] if tap < 2 else old_entries[tap - 2] for tap in range(section.taps)]

    # update
    def section_error(self, section):
        error = self.errors[section.rail]
        return -error if section.kind == "ec" else error

    def update_entry(self, old_entry, new_entry):
        return old_entry

    def update(self, coefficient, error, operand_old, exponent):
        step = saturate(round_shift(error * operand_old, ALIGN_SHIFT + exponent), 16)
        return saturate(coefficient + step, 16)

    def product(self, coefficient, updated, operand_new):
        return coefficient * operand_new

    # combiner and slicer
    def combine(self, sums):
        y_i = saturate(round_shift(sums[RXI] - sums[ECI] + sums[FBI], 14), 14)
        y_q = saturate(round_shift(sums[RXQ] - sums[ECQ] + sums[FBQ], 14), 14)
        return (y_i, y_q)

    def slice(self, y, cap64):
        step = y >> 11
        return clip(step, -4, 3) if cap64 else clip(step, -2, 1)

    def error(self, level, y):
        # The slicer keeps the error within 5120, so it needs no clip.
        error = level * LEVEL_SCALE - y
        assert -5120 <= error <= 5120
        return error

    # transmit shaper
    def shape(self):
        samples = []
        for phase in range(4):
            accumulator = 0
            for delay in range(6):
                level_i, level_q = self.history[delay]
                accumulator += self.tx_i[4 * delay + phase] * level_i - self.tx_q[4 * delay + phase] * level_q
            samples.append(saturate(round_shift(accumulator, 4), 14))
        return samples

    # one pass
    def run_pass(self, older, newer, symbol, config):
        """Pass of the next symbol: receive samples 2n and 2n+1, the symbol code taken
        from the next-symbol register (None when it is empty) and the line's
        configuration as sampled at the start of the pass."""
        underrun = symbol is None
        pair = (0, 0) if underrun else pair_from_symbol(symbol)

        sums = [0] * len(SECTIONS)
        for index, section in enumerate(SECTIONS):
            exponent = config.exponents[section.exponent]
            error = self.section_error(section)
            fresh = self.new_entries(section, older, newer, pair)
            old_entries = self.entries[index]
            coefficients = self.coefficients[index]
            new_entries = self.shift(section, old_entries, fresh)
            for tap in range(section.taps):
                coefficient = coefficients[tap]
                operand_new = self.operand(section, tap, new_entries[tap])
                if config.freeze:
                    updated = coefficient
                else:
                    operand_old = self.operand(section, tap, self.update_entry(old_entries[tap], new_entries[tap]))
                    updated = self.update(coefficient, error, operand_old, exponent)
                sums[index] += self.product(coefficient, updated, operand_new)
                coefficients[tap] = updated
            self.entries[index] = new_entries

        y = self.combine(sums)
        codes = tuple(self.slice(value, config.cap64) for value in y)
        levels = tuple(code_to_level(code) for code in codes)
        self.errors = tuple(self.error(level, value) for level, value in zip(levels, y))
        self.decision = levels

        self.history = [pair] + self.history[:5]
        transmit = self.shape()
        self.passes += 1
        return PassResult(symbol_from_codes(*codes), y, self.errors, transmit, underrun)


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

@dataclass
class SymbolSlot:
    """What the framer sends for one pass: the symbol the pass takes (None for
    an underrun) and an optional second symbol ahead, which is dropped."""
    symbol: object = None
    extra: object = None


@dataclass
class Session:
    """One line from its enable to its disable."""
    line: int
    samples: list
    symbols: list
    ctrl: int = 0
    exp: int = 0
    events: list = field(default_factory=list)     # (pass, address, data)
    tx_set: int = 0


@dataclass
class SessionResult:
    decisions: list
    transmit: list
    flags: int
    passes: list


def run_session(session, tx_coefficients, line_class=Line):
    """Decisions, transmit samples and sticky flags of one session."""
    passes = len(session.samples) // 2
    if len(session.symbols) != passes:
        raise ValueError("one symbol slot per pass")
    if any(not -8192 <= sample <= 8191 for sample in session.samples):
        raise ValueError("receive sample out of the 14-bit range")
    config = LineConfig.from_registers(session.ctrl, session.exp)
    events = sorted(session.events)
    line = line_class(tx_coefficients)
    results = []
    flags = 0
    for number in range(passes):
        while events and events[0][0] <= number:
            _, address, data = events.pop(0)
            config.apply_write(address, data)
        slot = session.symbols[number]
        result = line.run_pass(session.samples[2 * number], session.samples[2 * number + 1],
                               slot.symbol, config)
        if result.underrun:
            flags |= FLAG_TX_UNDERRUN
        if slot.extra is not None:
            flags |= FLAG_SYM_DROP
        results.append(result)
    return SessionResult([result.symbol for result in results],
                         [sample for result in results for sample in result.transmit],
                         flags, results)


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

class Registers:
    """Core-domain registers as seen over the ring. Line service is tracked by
    the caller through in_service and starting, and the end of a memory test
    through end_test, since the model has no cycles."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.ctrl = [0] * LINES
        self.exp = [0] * LINES
        self.flags = [0] * LINES
        self.in_service = [False] * LINES
        self.starting = [False] * LINES
        self.tx_i = [0] * TX_TAPS
        self.tx_q = [0] * TX_TAPS
        self.test_running = False
        self.test_done = False
        self.test_fails = 0

    def lines_busy(self):
        return any((self.ctrl[line] & CTRL_ENABLE) or self.in_service[line] or self.starting[line]
                   for line in range(LINES))

    def stat(self, line):
        return (self.flags[line]
                | (STAT_IN_SERVICE if self.in_service[line] else 0)
                | (STAT_STARTING if self.starting[line] else 0))

    def mbist(self):
        fails = self.test_fails & ((1 << self.lanes) - 1)
        return ((MBIST_RUNNING if self.test_running else 0)
                | (MBIST_DONE if self.test_done else 0)
                | (fails << MBIST_FAIL_SHIFT))

    def end_test(self, fails=0):
        """The running test ends, with a fail bit for each SRAM in fails."""
        self.test_running = False
        self.test_done = True
        self.test_fails = fails

    def read(self, address):
        """(status, data) of a read."""
        if CTRL_BASE <= address < CTRL_BASE + LINES:
            return STATUS_DONE, self.ctrl[address - CTRL_BASE]
        if EXP_BASE <= address < EXP_BASE + LINES:
            return STATUS_DONE, self.exp[address - EXP_BASE]
        if STAT_BASE <= address < STAT_BASE + LINES:
            return STATUS_DONE, self.stat(address - STAT_BASE)
        if address == INFO:
            return STATUS_DONE, self.lanes & 0xF
        if address == MBIST:
            return STATUS_DONE, self.mbist()
        if TXI_BASE <= address < TXI_BASE + TX_TAPS:
            return STATUS_DONE, self.tx_i[address - TXI_BASE]
        if TXQ_BASE <= address < TXQ_BASE + TX_TAPS:
            return STATUS_DONE, self.tx_q[address - TXQ_BASE]
        return STATUS_REFUSED, 0

    def write(self, address, data):
        """Status of a write."""
        data &= 0xFFFF
        if CTRL_BASE <= address < CTRL_BASE + LINES:
            if self.test_running and data & CTRL_ENABLE:
                return STATUS_REFUSED
            self.ctrl[address - CTRL_BASE] = data & (CTRL_ENABLE | CTRL_CAP64 | CTRL_FREEZE)
            return STATUS_DONE
        if EXP_BASE <= address < EXP_BASE + LINES:
            self.exp[address - EXP_BASE] = data
            return STATUS_DONE
        if STAT_BASE <= address < STAT_BASE + LINES:
            self.flags[address - STAT_BASE] &= ~(data & FLAGS)
            return STATUS_DONE
        if address == MBIST:
            if not data & MBIST_START:
                return STATUS_DONE
            if self.lines_busy() or self.test_running:
                return STATUS_REFUSED
            self.test_running = True
            self.test_done = False
            self.test_fails = 0
            return STATUS_DONE
        if TXI_BASE <= address < TXI_BASE + TX_TAPS or TXQ_BASE <= address < TXQ_BASE + TX_TAPS:
            if self.lines_busy():
                return STATUS_REFUSED
            if address < TXQ_BASE:
                self.tx_i[address - TXI_BASE] = data
            else:
                self.tx_q[address - TXQ_BASE] = data
            return STATUS_DONE
        return STATUS_REFUSED

    def tx_coefficients(self):
        return ([to_signed(value, 16) for value in self.tx_i], [to_signed(value, 16) for value in self.tx_q])


def ring_answer(registers, header, address, data, status, core_in_reset=False):
    """The frame that leaves the node for a five-byte frame that arrives, as
    (header, address, data, status)."""
    operation, hops = header >> 6, header & 0x3F
    if status != 0:
        return header, address, data, status
    if hops != 0:
        return (operation << 6) | (hops - 1), address, data, status
    if core_in_reset:
        return header, address, data, STATUS_NOT_READY
    if operation == OP_WRITE:
        return header, address, data, registers.write(address, data)
    if operation == OP_READ:
        answer, value = registers.read(address)
        return header, address, value, answer
    return header, address, data, STATUS_REFUSED
