#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Testbench vectors from the reference model
# ============================================================================

import argparse
import math
import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cap_model import (  # noqa: E402
    CTRL_BASE, CTRL_CAP64, CTRL_ENABLE, CTRL_FREEZE, ECI, EXP_BASE, FBI, FBQ, FLAG_SYM_DROP, INFO,
    LEVEL_SCALE, LINES, MBIST, MBIST_DONE, MBIST_START, OP_READ, OP_WRITE, RXI, RXQ, STAT_BASE,
    STAT_IN_SERVICE, STATUS_DONE, STATUS_REFUSED, TXI_BASE, TXQ_BASE, Line, Registers, Session,
    SymbolSlot, clip, pair_from_symbol, ring_answer, round_shift, run_session, saturate,
    symbol_from_codes,
)

MAGIC = 0xCA90
VERSION = 1
HEADER_WORDS = 16
SESSION_WORDS = 16
SCRIPT_WORDS = 8
MEMORY_WORDS = 1 << 15

# script flags in the expected-header word
EXPECT_NONE = 1 << 15
EXPECT_POLL = 1 << 14
EXPECT_LANES = 1 << 13

RUNS = ("workload", "throughput", "core_reset", "ring_reset", "adapt", "feedback", "symbols",
        "txcoef", "backpressure", "one_line", "registers", "review", "grant_edge")


# ============================================================================
# Signals
# ============================================================================

def codes(rng, count, cap64):
    span = 4 if cap64 else 2
    return [(rng.randrange(-span, span), rng.randrange(-span, span)) for _ in range(count)]


def level_pair(code_pair):
    return (2 * code_pair[0] + 1, 2 * code_pair[1] + 1)


class Channel:
    """Far-end symbols through a short channel, plus the echo of the line's own
    transmitted pairs. Gains are in symbol-level units, keyed by
    (delay, output rail, input rail)."""

    def __init__(self, far=None, echo=None, noise=0):
        self.far = {(0, 0, 0): 1.0, (0, 1, 1): 1.0}
        self.far.update(far or {})
        self.echo = echo or {}
        self.noise = noise

    def receive(self, rng, far_levels, near_levels):
        """Samples 2m (Q rail) and 2m+1 (I rail) for every symbol period m."""
        samples = []
        for period in range(len(far_levels)):
            rails = [0.0, 0.0]
            for (delay, out_rail, in_rail), gain in self.far.items():
                if period >= delay:
                    rails[out_rail] += gain * far_levels[period - delay][in_rail]
            for (delay, out_rail, in_rail), gain in self.echo.items():
                if period >= delay:
                    rails[out_rail] += gain * near_levels[period - delay][in_rail]
            for rail in (1, 0):
                value = rails[rail] * LEVEL_SCALE + rng.randint(-self.noise, self.noise)
                samples.append(saturate(int(round(value)), 14))
        return samples


def realistic(rng, line, passes, cap64, exp, channel, ctrl_extra=0, underruns=(), extras=(),
              events=(), tx_set=0, cap64_from=None, far_cap=None):
    """A session whose decisions follow the far-end symbols eight periods late."""
    def cap_at(period):
        if cap64_from is None:
            return cap64
        return cap64_from(period)

    far = [codes(rng, 1, far_cap(period) if far_cap else cap_at(period))[0] for period in range(passes)]
    near = [codes(rng, 1, cap_at(period))[0] for period in range(passes)]
    slots = []
    near_levels = []
    for number, code_pair in enumerate(near):
        symbol = None if number in underruns else symbol_from_codes(*code_pair)
        extra = None
        if number in extras:
            extra = symbol_from_codes(rng.randrange(-4, 4), rng.randrange(-4, 4))
        slots.append(SymbolSlot(symbol, extra))
        near_levels.append((0, 0) if symbol is None else pair_from_symbol(symbol))
    samples = channel.receive(rng, [level_pair(code_pair) for code_pair in far], near_levels)
    ctrl = (CTRL_CAP64 if cap64 else 0) | ctrl_extra
    session = Session(line, samples, slots, ctrl, exp, list(events), tx_set)
    session.far = [symbol_from_codes(*code_pair) for code_pair in far]
    return session


def random_session(rng, line, passes, cap64, exp, scale=8191, events=(), underruns=()):
    """Uniform samples, for chaotic adaptation that carries any arithmetic slip
    into the decisions within a few passes."""
    samples = [rng.randint(-scale - 1, scale) for _ in range(2 * passes)]
    slots = [SymbolSlot(None if number in underruns else rng.randrange(64)) for number in range(passes)]
    return Session(line, samples, slots, CTRL_CAP64 if cap64 else 0, exp, list(events), 0)


def exp_word(rx_i, rx_q, ec, dfe):
    return rx_i | (rx_q << 4) | (ec << 8) | (dfe << 12)


def default_channel(rng, cap64):
    scale = 0.5 if cap64 else 1.0
    far = {
        (1, 0, 0): 0.18 * scale, (1, 1, 1): 0.15 * scale, (1, 0, 1): 0.07 * scale, (1, 1, 0): -0.06 * scale,
        (2, 0, 0): -0.08 * scale, (2, 1, 1): 0.06 * scale,
    }
    echo = {
        (1, 0, 0): 0.22 * scale, (1, 1, 1): -0.18 * scale, (1, 0, 1): 0.09 * scale,
        (2, 0, 0): -0.10 * scale, (2, 1, 0): 0.07 * scale, (3, 1, 1): 0.05 * scale,
    }
    return Channel(far, echo, noise=rng.choice((20, 40, 60)))


# ============================================================================
# Transmit coefficients
# ============================================================================

def shaping_pair(carrier, rolloff, peak):
    """Passband in-phase and quadrature pulses at four samples a symbol."""
    taps_i, taps_q = [], []
    for tap in range(24):
        time = (tap - 11.5) / 4.0
        if abs(time) < 1e-9:
            pulse = 1.0
        else:
            pulse = math.sin(math.pi * time) / (math.pi * time)
        pulse *= math.cos(math.pi * rolloff * time) / max(1e-6, 1.0 - (2.0 * rolloff * time) ** 2)
        pulse *= 0.54 + 0.46 * math.cos(math.pi * (tap - 11.5) / 12.0)
        taps_i.append(pulse * math.cos(2.0 * math.pi * carrier * time))
        taps_q.append(pulse * math.sin(2.0 * math.pi * carrier * time))
    largest = max(abs(value) for value in taps_i + taps_q)
    return ([int(round(value / largest * peak)) for value in taps_i],
            [int(round(value / largest * peak)) for value in taps_q])


COEFFICIENT_SETS = [
    shaping_pair(0.75, 0.25, 6000),
    shaping_pair(1.1, 0.15, 16000),
]
# extremes in the second set, so that the shaper saturates on CAP-64
COEFFICIENT_SETS[1][0][11] = 32767
COEFFICIENT_SETS[1][1][12] = -32768
COEFFICIENT_SETS[1][0][3] = -32768


# ============================================================================
# Runs
# ============================================================================

class Scenario:
    def __init__(self, name):
        self.name = name
        self.sessions = []
        self.script = []
        self.parameters = [0] * 8
        self.required = []
        self.each = []
        self.each_required = []
        self.notes = []

    def add(self, session):
        self.sessions.append(session)
        return len(self.sessions) - 1


def build_workload(rng):
    run = Scenario("workload")
    for line in range(LINES):
        cap64 = line in (1, 3, 4)
        passes = 46 if line < 2 else 24
        exp = exp_word(9, 9, 9, 10) if cap64 else exp_word(7, 7, 7, 8)
        run.add(realistic(rng, line, passes, cap64, exp, default_channel(rng, cap64)))
    run.required = CORE_VARIANTS
    return run


def build_throughput(rng):
    run = Scenario("throughput")
    for line in range(LINES):
        cap64 = line % 2 == 1
        exp = exp_word(9, 9, 9, 10) if cap64 else exp_word(7, 7, 7, 8)
        # line 5 ends early, so that it can be enabled and disabled again
        # while the other five keep the lanes busy
        run.add(realistic(rng, line, 40 if line == 5 else 52, cap64, exp, default_channel(rng, cap64)))
    run.required = CORE_VARIANTS
    return run


def build_core_reset(rng):
    run = Scenario("core_reset")
    for line in range(4):
        cap64 = line % 2 == 0
        exp = exp_word(9, 9, 9, 10) if cap64 else exp_word(7, 7, 7, 8)
        run.add(realistic(rng, line, 40, cap64, exp, default_channel(rng, cap64)))
    for line in range(2):
        cap64 = line == 1
        exp = exp_word(9, 9, 9, 10) if cap64 else exp_word(7, 7, 7, 8)
        run.add(realistic(rng, line, 16, cap64, exp, default_channel(rng, cap64)))
    run.parameters[0] = 4       # sessions cut by the reset
    run.required = ["serial_lms", "ec_error_not_negated", "tx_truncates"]
    return run


def build_ring_reset(rng):
    run = Scenario("ring_reset")
    for line in range(4):
        cap64 = line % 2 == 1
        exp = exp_word(9, 9, 9, 10) if cap64 else exp_word(7, 7, 7, 8)
        run.add(realistic(rng, line, 36, cap64, exp, default_channel(rng, cap64)))
    run.required = CORE_VARIANTS
    return run


def slicer_probes(rng):
    """Samples that put y exactly on and beside every slicer threshold while the
    line is frozen with its start coefficients (y equals the sample)."""
    points = []
    for threshold in range(-8192, 8192, 2048):
        points += [value for value in (threshold, threshold - 1, threshold + 1) if -8192 <= value <= 8191]
    points += [8191, -8192, 0, -1]
    rng.shuffle(points)
    return points


def build_adapt(rng):
    run = Scenario("adapt")

    # large first update, where serial LMS and the delayed form part
    session = realistic(rng, 0, 24, True, exp_word(0, 0, 0, 0), Channel(noise=200))
    session.samples[:2] = [8191, -8192]
    run.add(session)

    # full-scale samples, CAP-16, so that y and the error reach their extremes
    session = random_session(rng, 1, 24, False, exp_word(0, 15, 3, 12))
    session.samples = [rng.choice((8191, -8192, 8191, -8192, rng.randint(-8192, 8191))) for _ in session.samples]
    run.add(session)

    # frozen slicer probes, then adaptation switched on and off again
    probes = slicer_probes(rng)
    session = realistic(rng, 2, 44, False, exp_word(8, 9, 10, 11), default_channel(rng, False),
                        ctrl_extra=CTRL_FREEZE,
                        events=[(16, CTRL_BASE + 2, CTRL_ENABLE | CTRL_CAP64 | CTRL_FREEZE),
                                (28, CTRL_BASE + 2, CTRL_ENABLE | CTRL_CAP64),
                                (36, CTRL_BASE + 2, CTRL_ENABLE | CTRL_FREEZE)])
    for index in range(56):
        session.samples[index] = probes[index % len(probes)]
    run.add(session)

    # exponent fields changed in mid-traffic
    session = realistic(rng, 3, 32, True, exp_word(6, 11, 7, 13), default_channel(rng, True),
                        events=[(6, EXP_BASE + 3, exp_word(9, 3, 12, 5)), (14, EXP_BASE + 3, exp_word(15, 0, 2, 8)),
                                (22, EXP_BASE + 3, exp_word(4, 12, 8, 2))])
    run.add(session)

    # ordinary convergence on CAP-16 with echo and intersymbol interference
    run.add(realistic(rng, 4, 40, False, exp_word(6, 6, 6, 7), default_channel(rng, False)))

    # chaotic adaptation from uniform samples
    run.add(random_session(rng, 5, 30, True, exp_word(2, 5, 1, 4)))

    # second batch: chaotic adaptation on every line, so that a slip in any
    # line's registers or any tap reaches that line's decisions
    for line in range(LINES):
        exp = exp_word(*((line + field_index) % 4 for field_index in range(4)))
        run.add(random_session(rng, line, 32, True, exp, scale=2500))
    run.parameters[0] = 6       # sessions in the first batch
    run.each = list(range(6, 12))
    run.each_required = CORE_VARIANTS + ["update_truncates", "output_truncates", "fb_previous_enters_d1",
                                         "ec_error_rail_swapped"]

    run.required = CORE_VARIANTS + ARITHMETIC_VARIANTS + [
        "exponents_rx_swapped", "exponents_ec_dfe_swapped",
        "freeze_ignored", "update_from_new_entry", "events_late", "slicer_threshold_down",
        "constellation_ignored", "ec_error_rail_swapped",
    ]
    return run


def feedback_channel(delay):
    """Post-cursor at one decision delay only, with cross-rail terms."""
    back = delay + 1
    return Channel({(back, 0, 0): 0.3, (back, 1, 1): 0.28, (back, 0, 1): 0.05, (back, 1, 0): -0.04}, noise=20)


def build_feedback(rng):
    run = Scenario("feedback")
    for delay in range(8):
        line = delay if delay < 6 else delay - 6
        # the feedback adapts only once the first samples have reached the
        # centre taps, so that the start-up errors leave no bias behind
        events = [(10, EXP_BASE + line, exp_word(15, 15, 15, 5))]
        session = realistic(rng, line, 72, False, exp_word(15, 15, 15, 15), feedback_channel(delay), events=events)
        session.reference = 20
        session.delay = delay
        run.add(session)
    run.required = ["fb_previous_enters_d1", "events_late"] + ["fb_pair_missing_%d" % delay for delay in range(8)]
    return run


def build_symbols(rng):
    run = Scenario("symbols")
    for line in range(LINES):
        cap64 = line in (1, 5)
        exp = exp_word(9, 9, 9, 10) if cap64 else exp_word(6, 6, 6, 7)
        keywords = {}
        if line == 2:
            keywords = dict(underruns=(5, 6, 12))
        if line == 3:
            keywords = dict(events=[(10, CTRL_BASE + 3, CTRL_ENABLE | CTRL_CAP64), (20, CTRL_BASE + 3, CTRL_ENABLE)],
                            cap64_from=lambda period: 10 <= period < 20)
        if line == 4:
            keywords = dict(extras=(7, 15))
        if line == 5:
            keywords = dict(events=[(12, CTRL_BASE + 5, CTRL_ENABLE)], cap64_from=lambda period: period < 12)
        run.add(realistic(rng, line, 30, cap64, exp, default_channel(rng, cap64), **keywords))
    # the same line again after a start pass, with no symbol for its first pass
    run.add(realistic(rng, 2, 20, True, exp_word(5, 5, 5, 6), default_channel(rng, True), underruns=(0, 9)))
    run.required = CORE_VARIANTS + ["underrun_nonzero", "start_nonzero", "constellation_ignored", "events_late"]
    return run


def build_txcoef(rng):
    run = Scenario("txcoef")
    for line, cap64 in ((0, False), (3, True)):
        run.add(realistic(rng, line, 24, cap64, exp_word(8, 8, 8, 9), default_channel(rng, cap64), tx_set=0))
    for line, cap64 in ((1, True), (4, True)):
        run.add(realistic(rng, line, 24, cap64, exp_word(8, 8, 8, 9), default_channel(rng, cap64), tx_set=1))
    run.parameters[0] = 6       # pass after which the refused writes go out
    run.required = ["tx_truncates", "tx_q_sign", "tx_phase_reversed", "tx_history_late", "tx_no_saturation",
                    "tx_ignores_set"]
    return run


def build_backpressure(rng):
    run = Scenario("backpressure")
    episode = 10
    for line in range(LINES):
        cap64 = line in (0, 5)
        exp = exp_word(9, 9, 9, 10) if cap64 else exp_word(7, 7, 7, 8)
        # the framer sees no decision while dec_ready is low, so the second pass
        # of the episode has no symbol
        run.add(realistic(rng, line, 24, cap64, exp, default_channel(rng, cap64), underruns=(episode + 1,)))
    run.parameters[0] = episode
    run.parameters[1] = 8       # decisions the FIFO holds
    run.required = CORE_VARIANTS
    return run


def build_one_line(rng):
    run = Scenario("one_line")
    fast_from, fast_to = 10, 40
    session = realistic(rng, 0, 50, False, exp_word(6, 6, 6, 7), default_channel(rng, False),
                        underruns=tuple(range(fast_from, fast_to)))
    run.add(session)
    # the line taken out of service in mid-traffic, then started again
    run.add(realistic(rng, 0, 40, True, exp_word(8, 8, 8, 9), default_channel(rng, True)))
    run.add(realistic(rng, 0, 12, False, exp_word(6, 6, 6, 7), default_channel(rng, False)))
    # line 2 alone, whose passes after every fourth take no symbol, so that
    # they can follow each other closely and leave three symbols held
    run.add(realistic(rng, 2, 16, True, exp_word(8, 8, 8, 9), default_channel(rng, True),
                      underruns=tuple(number for number in range(16) if number % 4 != 0)))
    run.parameters[0] = fast_from
    run.parameters[1] = fast_to
    run.parameters[2] = 15      # decisions before the line is disabled
    run.parameters[3] = 3       # session of line 2 holding three symbols
    run.required = CORE_VARIANTS
    return run


def build_registers(rng, lanes=6):
    run = Scenario("registers")

    # line session after samples offered while out of service
    run.add(realistic(rng, 1, 12, True, exp_word(8, 8, 8, 9), default_channel(rng, True),
                      underruns=(3,), extras=(5,)))

    registers = Registers(lanes)
    script = []

    def frame(operation, address, data=0, hops=0, status=0, length=5, expect=None, mask=0xFFFF, poll=False):
        header = (operation << 6) | hops
        if expect is None:
            out_header, _, out_data, out_status = ring_answer(registers, header, address, data, status)
            flags = 0
            if operation == OP_READ and address == INFO and hops == 0 and status == 0:
                flags |= EXPECT_LANES
        else:
            out_header, out_data, out_status, flags = expect
        if poll:
            flags |= EXPECT_POLL
        script.append([header, address, data & 0xFFFF, status | (length << 8), out_header | flags,
                       out_status, out_data & 0xFFFF, mask])

    def no_answer(operation, address, data=0, hops=0, status=0, length=5):
        frame(operation, address, data, hops, status, length, expect=(0, 0, 0, EXPECT_NONE), mask=0)

    # reset values over the whole map and beyond it
    for address in list(range(0x60)) + [0x60, 0x7F, 0x80, 0xC3, 0xFF]:
        frame(OP_READ, address)

    # every writable register, with unused bits
    for line in range(LINES):
        frame(OP_WRITE, CTRL_BASE + line, 0xFFFE)
        frame(OP_READ, CTRL_BASE + line)
        frame(OP_WRITE, EXP_BASE + line, 0xA5C3 ^ (line * 0x1111))
        frame(OP_READ, EXP_BASE + line)
        frame(OP_WRITE, STAT_BASE + line, 0xFFFF)
        frame(OP_READ, STAT_BASE + line)
    for index in range(24):
        frame(OP_WRITE, TXI_BASE + index, (0x8001 + index * 0x0911) & 0xFFFF)
        frame(OP_WRITE, TXQ_BASE + index, (0x7FFE - index * 0x0523) & 0xFFFF)
    for index in range(24):
        frame(OP_READ, TXI_BASE + index)
        frame(OP_READ, TXQ_BASE + index)

    # the bank again from the top address down, so that a write that also
    # lands on a coefficient above its own shows as well as one below it
    bank = list(range(TXI_BASE, TXI_BASE + 24)) + list(range(TXQ_BASE, TXQ_BASE + 24))
    for address in reversed(bank):
        frame(OP_WRITE, address, (0x2B6D + 0x0515 * address) & 0xFFFF)
    for address in bank:
        frame(OP_READ, address)

    # refused accesses
    for address in (INFO, 0x06, 0x0F, 0x16, 0x1F, 0x50, 0xFF):
        frame(OP_WRITE, address, 0x5A5A)
    frame(OP_READ, INFO)
    frame(0b00, CTRL_BASE + 1, 0x0001, expect=(0b00 << 6, 0, STATUS_REFUSED, 0), mask=0)
    frame(0b11, CTRL_BASE + 1, 0x0001, expect=(0b11 << 6, 0, STATUS_REFUSED, 0), mask=0)
    frame(0b00, EXP_BASE + 2, 0x1234, expect=(0b00 << 6, 0, STATUS_REFUSED, 0), mask=0)
    frame(OP_READ, CTRL_BASE + 1)
    frame(OP_READ, EXP_BASE + 2)

    # frames for other nodes and frames already answered
    frame(OP_WRITE, CTRL_BASE + 0, CTRL_ENABLE, hops=1)
    frame(OP_READ, EXP_BASE + 1, 0x1357, hops=63)
    frame(OP_WRITE, CTRL_BASE + 2, CTRL_ENABLE, hops=5)
    frame(OP_WRITE, CTRL_BASE + 0, CTRL_ENABLE, status=STATUS_DONE)
    frame(OP_READ, INFO, 0x4242, status=0x80)
    frame(OP_WRITE, TXI_BASE, 0x1111, hops=2, status=STATUS_REFUSED)
    frame(OP_READ, CTRL_BASE + 0)
    frame(OP_READ, CTRL_BASE + 2)
    frame(OP_READ, TXI_BASE)

    # frames of the wrong length
    no_answer(OP_WRITE, CTRL_BASE + 3, CTRL_ENABLE, length=4)
    no_answer(OP_WRITE, CTRL_BASE + 3, CTRL_ENABLE, length=6)
    no_answer(OP_WRITE, CTRL_BASE + 3, CTRL_ENABLE, length=1)
    no_answer(OP_WRITE, CTRL_BASE + 3, CTRL_ENABLE, length=9)
    frame(OP_READ, CTRL_BASE + 3)

    # clear the map again
    for line in range(LINES):
        frame(OP_WRITE, CTRL_BASE + line, 0)
        frame(OP_WRITE, EXP_BASE + line, 0)

    # transmit coefficients refused while a line is enabled
    frame(OP_WRITE, CTRL_BASE + 4, CTRL_ENABLE)
    frame(OP_WRITE, TXI_BASE + 7, 0x2222)
    frame(OP_WRITE, TXQ_BASE + 23, 0x3333)
    frame(OP_READ, TXI_BASE + 7)
    frame(OP_READ, TXQ_BASE + 23)
    registers.in_service[4] = True
    frame(OP_READ, STAT_BASE + 4, expect=(OP_READ << 6, STAT_IN_SERVICE, STATUS_DONE, 0), mask=0xFFFF, poll=True)
    frame(OP_WRITE, TXI_BASE + 7, 0x2222)
    frame(OP_WRITE, CTRL_BASE + 4, 0)
    registers.in_service[4] = False
    frame(OP_READ, STAT_BASE + 4, expect=(OP_READ << 6, 0, STATUS_DONE, 0), mask=0xFFFF, poll=True)
    frame(OP_WRITE, TXI_BASE + 7, 0x2222)
    frame(OP_WRITE, TXQ_BASE + 23, 0x3333)
    frame(OP_READ, TXI_BASE + 7)
    frame(OP_READ, TXQ_BASE + 23)
    for index in range(24):
        frame(OP_WRITE, TXI_BASE + index, 0)
        frame(OP_WRITE, TXQ_BASE + index, 0)

    # memory test refused while a line is enabled or in service
    frame(OP_WRITE, MBIST, 0xFFFE)
    frame(OP_READ, MBIST)
    frame(OP_WRITE, CTRL_BASE + 3, CTRL_ENABLE)
    frame(OP_WRITE, MBIST, MBIST_START)
    frame(OP_READ, MBIST)
    registers.in_service[3] = True
    frame(OP_READ, STAT_BASE + 3, expect=(OP_READ << 6, STAT_IN_SERVICE, STATUS_DONE, 0), mask=0xFFFF, poll=True)
    frame(OP_WRITE, MBIST, 0xFFFF)
    frame(OP_READ, MBIST)
    frame(OP_READ, CTRL_BASE + 3)
    frame(OP_WRITE, CTRL_BASE + 3, 0)
    registers.in_service[3] = False
    frame(OP_READ, STAT_BASE + 3, expect=(OP_READ << 6, 0, STATUS_DONE, 0), mask=0xFFFF, poll=True)

    # a clean test, during which only a second start and a CTRL write that
    # sets enable are refused
    frame(OP_WRITE, MBIST, 0xFFFF)
    frame(OP_READ, MBIST)
    frame(OP_WRITE, CTRL_BASE + 1, CTRL_ENABLE | CTRL_CAP64)
    frame(OP_READ, CTRL_BASE + 1)
    frame(OP_READ, STAT_BASE + 1)
    frame(OP_WRITE, MBIST, MBIST_START)
    frame(OP_WRITE, MBIST, 0x0002)
    frame(OP_READ, MBIST)
    frame(OP_WRITE, CTRL_BASE + 1, CTRL_CAP64 | CTRL_FREEZE)
    frame(OP_READ, CTRL_BASE + 1)
    frame(OP_WRITE, EXP_BASE + 1, 0x3C5A)
    frame(OP_READ, EXP_BASE + 1)
    frame(OP_WRITE, TXQ_BASE + 9, 0x0ABC)
    frame(OP_READ, TXQ_BASE + 9)
    frame(OP_WRITE, CTRL_BASE + 5, CTRL_FREEZE | CTRL_ENABLE)
    frame(OP_READ, CTRL_BASE + 5)
    frame(OP_READ, STAT_BASE + 5)
    frame(OP_READ, MBIST)
    registers.end_test(0)
    frame(OP_READ, MBIST, expect=(OP_READ << 6, MBIST_DONE, STATUS_DONE, 0), mask=0xFFFF, poll=True)
    frame(OP_READ, MBIST)
    frame(OP_READ, STAT_BASE + 1)
    frame(OP_READ, STAT_BASE + 5)
    frame(OP_WRITE, MBIST, 0xFFFE)
    frame(OP_READ, MBIST)

    # a start refused with a line enabled keeps the result
    frame(OP_WRITE, CTRL_BASE + 0, CTRL_ENABLE)
    frame(OP_WRITE, MBIST, MBIST_START)
    frame(OP_READ, MBIST)
    frame(OP_READ, CTRL_BASE + 0)
    frame(OP_WRITE, CTRL_BASE + 0, 0)
    frame(OP_READ, STAT_BASE + 0, expect=(OP_READ << 6, 0, STATUS_DONE, 0), mask=0xFFFF, poll=True)
    frame(OP_READ, MBIST)
    frame(OP_WRITE, CTRL_BASE + 1, 0)
    frame(OP_WRITE, CTRL_BASE + 5, 0)
    frame(OP_WRITE, EXP_BASE + 1, 0)
    frame(OP_WRITE, TXQ_BASE + 9, 0)

    # the poll rows above expect a read answer: fix their headers
    for row in script:
        if row[4] & EXPECT_POLL:
            row[4] = (row[4] & 0xFF00) | row[0]

    run.script = script
    run.required = ["serial_lms", "ec_error_not_negated", "tx_truncates"]
    return run


def build_review(rng):
    run = Scenario("review")
    aligned = 24
    restarts = 8
    between = 5
    stop = 8
    cut_restarts = 6

    # six lines paced in step; line 0 then makes two passes while decisions
    # are held back, the second with no symbol, and ends there
    for line in range(LINES):
        cap64 = line in (0, 2, 3)
        exp = exp_word(9, 9, 9, 10) if cap64 else exp_word(7, 7, 7, 8)
        if line == 0:
            keywords = dict(underruns=(aligned + 1,))
            passes = aligned + 2
        else:
            keywords = {}
            passes = aligned + 66
        run.add(realistic(rng, line, passes, cap64, exp, default_channel(rng, cap64), **keywords))

    # line 2 disabled and enabled again several times; every session starts
    # from the start pass, and the bench cuts each one at the next restart
    first = len(run.sessions)
    for restart in range(restarts):
        passes = stop + 1 if restart == restarts - 1 else between + 8
        run.add(realistic(rng, 2, passes, True, exp_word(9, 9, 9, 10), default_channel(rng, True)))

    # line 2 alone, restarted by a disable whose frame a ring reset cuts and
    # an enable that lands in the same pass; each session ends with the pass
    # under the restart, so the last one runs whole
    for restart in range(cut_restarts + 1):
        run.add(realistic(rng, 2, between + 2, True, exp_word(9, 9, 9, 10), default_channel(rng, True)))

    run.parameters[0] = aligned     # passes of line 0 before its stall
    run.parameters[1] = first       # session of the first restart
    run.parameters[2] = restarts
    run.parameters[3] = between     # passes between restarts
    run.parameters[4] = stop        # pass of the last session whose samples stop half way
    run.parameters[5] = symbol_from_codes(2, -3)    # line 0's two symbols after the stall
    run.parameters[6] = symbol_from_codes(-1, 1)
    run.parameters[7] = 133         # sample period in cycles
    run.required = CORE_VARIANTS
    return run


# Edges of the timed writes, counted from the edge before the grant, and
# the passes at whose grants they are performed
GRANT_EDGES = ("G-1", "G", "G+1")
GRANT_PASSES = (4, 12)
CONSTELLATION_GRANT_PASSES = (17, 21)


def build_grant_edge(rng):
    run = Scenario("grant_edge")
    line = 3
    exp = exp_word(5, 5, 5, 5)
    first, second = GRANT_PASSES
    narrow, wide = CONSTELLATION_GRANT_PASSES

    # A write at G+1 applies from the pass after the one granted. Uniform
    # full-scale samples keep the adaptation chaotic, so a write taken one
    # pass off changes later decisions. The constellation changes while the
    # line adapts, where a slip reaches the later passes.
    for edge in range(len(GRANT_EDGES)):
        later = 1 if edge == 2 else 0
        events = [(first + later, CTRL_BASE + line, CTRL_ENABLE | CTRL_CAP64 | CTRL_FREEZE),
                  (second + later, CTRL_BASE + line, CTRL_ENABLE | CTRL_CAP64),
                  (narrow + later, CTRL_BASE + line, CTRL_ENABLE),
                  (wide + later, CTRL_BASE + line, CTRL_ENABLE | CTRL_CAP64)]
        run.parameters[edge] = edge
        run.add(random_session(rng, line, 24, True, exp, events=events))
    for edge in range(len(GRANT_EDGES)):
        later = 1 if edge == 2 else 0
        events = [(first + later, EXP_BASE + line, exp_word(5, 5, 3, 5)),
                  (second + later, EXP_BASE + line, exp_word(2, 5, 3, 5))]
        run.parameters[3 + edge] = edge
        run.add(random_session(rng, line, 24, True, exp, events=events))
    run.parameters[7] = 133     # sample period in cycles
    run.required = CORE_VARIANTS + ["freeze_ignored", "constellation_ignored", "events_late"]
    return run


BUILDERS = {
    "workload": build_workload, "throughput": build_throughput, "core_reset": build_core_reset,
    "ring_reset": build_ring_reset, "adapt": build_adapt, "feedback": build_feedback,
    "symbols": build_symbols, "txcoef": build_txcoef, "backpressure": build_backpressure,
    "one_line": build_one_line, "registers": build_registers, "review": build_review,
    "grant_edge": build_grant_edge,
}

SEEDS = {name: 0x5EED + index * 101 for index, name in enumerate(RUNS)}


# ============================================================================
# Variants for the strength check
# ============================================================================

class SerialLms(Line):
    def product(self, coefficient, updated, operand_new):
        return updated * operand_new


class UpdateTruncates(Line):
    def update(self, coefficient, error, operand_old, exponent):
        step = saturate((error * operand_old) >> (8 + exponent), 16)
        return saturate(coefficient + step, 16)


class OutputTruncates(Line):
    def combine(self, sums):
        return (saturate((sums[RXI] - sums[ECI] + sums[FBI]) >> 14, 14),
                saturate((sums[RXQ] - sums[3] + sums[FBQ]) >> 14, 14))


class NoStepSaturation(Line):
    def update(self, coefficient, error, operand_old, exponent):
        return saturate(coefficient + round_shift(error * operand_old, 8 + exponent), 16)


class CoefficientWraps(Line):
    def update(self, coefficient, error, operand_old, exponent):
        step = saturate(round_shift(error * operand_old, 8 + exponent), 16)
        value = (coefficient + step) & 0xFFFF
        return value - 0x10000 if value & 0x8000 else value


def shift_variant(shift):
    class AlignShift(Line):
        def update(self, coefficient, error, operand_old, exponent):
            step = saturate(round_shift(error * operand_old, shift + exponent), 16)
            return saturate(coefficient + step, 16)
    return AlignShift


class EcErrorNotNegated(Line):
    def section_error(self, section):
        return self.errors[section.rail]


class EcErrorRailSwapped(Line):
    def section_error(self, section):
        if section.kind == "ec":
            return -self.errors[1 - section.rail]
        return self.errors[section.rail]


class RxTapsSwapped(Line):
    def new_entries(self, section, older, newer, pair):
        if section.kind == "rx":
            return (older, newer)
        return Line.new_entries(self, section, older, newer, pair)


class EcPreviousSymbol(Line):
    def new_entries(self, section, older, newer, pair):
        if section.kind == "ec":
            previous = self.history[0]
            return (previous, previous)
        return Line.new_entries(self, section, older, newer, pair)


class FbPreviousEntersD1(Line):
    """The previous decision enters pair 1, so pair 0 never holds one."""
    def shift(self, section, old_entries, fresh):
        if section.kind == "fb":
            return [(0, 0), (0, 0), fresh[0], fresh[1]] + old_entries[2:section.taps - 2]
        return Line.shift(self, section, old_entries, fresh)


def fb_pair_missing(delay):
    class FbPairMissing(Line):
        def operand(self, section, tap, entry):
            if section.kind == "fb" and tap // 2 == delay:
                return 0
            return Line.operand(self, section, tap, entry)
    return FbPairMissing


class UnderrunNonzero(Line):
    def new_entries(self, section, older, newer, pair):
        if section.kind == "ec" and self.pending_underrun:
            return ((1, 1), (1, 1))
        return Line.new_entries(self, section, older, newer, pair)

    def run_pass(self, older, newer, symbol, config):
        self.pending_underrun = symbol is None
        return Line.run_pass(self, older, newer, symbol, config)


class StartNonzero(Line):
    def start_pass(self):
        Line.start_pass(self)
        for index, section in enumerate(self.entries):
            if index >= ECI:
                self.entries[index] = [(-7, -7)] * len(section)
        self.decision = (-7, -7)


class SlicerThresholdDown(Line):
    def slice(self, y, cap64):
        step = (y - 1) >> 11
        return clip(step, -4, 3) if cap64 else clip(step, -2, 1)


class StartCoefficientSwapped(Line):
    def start_pass(self):
        Line.start_pass(self)
        self.coefficients[RXI][16], self.coefficients[RXI][17] = 0, 0x4000
        self.coefficients[RXQ][16], self.coefficients[RXQ][17] = 0x4000, 0


class TxTruncates(Line):
    def shape(self):
        samples = []
        for phase in range(4):
            accumulator = sum(self.tx_i[4 * delay + phase] * self.history[delay][0]
                              - self.tx_q[4 * delay + phase] * self.history[delay][1] for delay in range(6))
            samples.append(saturate(accumulator >> 4, 14))
        return samples


class TxQSign(Line):
    def shape(self):
        self.tx_q = [-value for value in self.tx_q]
        samples = Line.shape(self)
        self.tx_q = [-value for value in self.tx_q]
        return samples


class TxPhaseReversed(Line):
    def shape(self):
        return list(reversed(Line.shape(self)))


class TxHistoryLate(Line):
    def shape(self):
        current = self.history
        self.history = self.history[1:] + [(0, 0)]
        samples = Line.shape(self)
        self.history = current
        return samples


class TxNoSaturation(Line):
    def shape(self):
        samples = []
        for phase in range(4):
            accumulator = sum(self.tx_i[4 * delay + phase] * self.history[delay][0]
                              - self.tx_q[4 * delay + phase] * self.history[delay][1] for delay in range(6))
            value = round_shift(accumulator, 4) & 0x3FFF
            samples.append(value - 0x4000 if value & 0x2000 else value)
        return samples


class UpdateFromNew(Line):
    """The update multiplies the error by the entry the tap receives."""
    def update_entry(self, old_entry, new_entry):
        return new_entry


def build_variants():
    variants = {
        "serial_lms": (SerialLms, {}),
        "update_from_new_entry": (UpdateFromNew, {}),
        "update_truncates": (UpdateTruncates, {}),
        "output_truncates": (OutputTruncates, {}),
        "no_step_saturation": (NoStepSaturation, {}),
        "coefficient_wraps": (CoefficientWraps, {}),
        "align_shift_7": (shift_variant(7), {}),
        "align_shift_9": (shift_variant(9), {}),
        "ec_error_not_negated": (EcErrorNotNegated, {}),
        "ec_error_rail_swapped": (EcErrorRailSwapped, {}),
        "rx_taps_swapped": (RxTapsSwapped, {}),
        "ec_previous_symbol": (EcPreviousSymbol, {}),
        "fb_previous_enters_d1": (FbPreviousEntersD1, {}),
        "underrun_nonzero": (UnderrunNonzero, {}),
        "start_nonzero": (StartNonzero, {}),
        "slicer_threshold_down": (SlicerThresholdDown, {}),
        "start_coefficient_swapped": (StartCoefficientSwapped, {}),
        "tx_truncates": (TxTruncates, {}),
        "tx_q_sign": (TxQSign, {}),
        "tx_phase_reversed": (TxPhaseReversed, {}),
        "tx_history_late": (TxHistoryLate, {}),
        "tx_no_saturation": (TxNoSaturation, {}),
        "exponents_rx_swapped": (Line, {"exponents": lambda value: (value[1], value[0], value[2], value[3])}),
        "exponents_ec_dfe_swapped": (Line, {"exponents": lambda value: (value[0], value[1], value[3], value[2])}),
        "freeze_ignored": (Line, {"freeze": False}),
        "constellation_ignored": (Line, {"constellation": True}),
        "events_late": (Line, {"events_late": True}),
        "tx_ignores_set": (Line, {"tx_set": 0}),
    }
    for delay in range(8):
        variants["fb_pair_missing_%d" % delay] = (fb_pair_missing(delay), {})
    return variants


CORE_VARIANTS = ["serial_lms", "ec_error_not_negated", "rx_taps_swapped", "ec_previous_symbol", "tx_truncates",
                 "tx_phase_reversed", "tx_q_sign", "start_coefficient_swapped", "align_shift_7", "align_shift_9",
                 "update_from_new_entry"]
ARITHMETIC_VARIANTS = ["update_truncates", "output_truncates", "no_step_saturation", "coefficient_wraps",
                       "fb_previous_enters_d1"]


def simulate(session, line_class=Line, options=None):
    options = options or {}
    tx_set = options.get("tx_set", session.tx_set)
    coefficients = COEFFICIENT_SETS[tx_set]
    variant = session
    if "exponents" in options or "freeze" in options or "constellation" in options or "events_late" in options:
        variant = replace(session, events=list(session.events))
        convert = options.get("exponents")
        if convert:
            fields = [(session.exp >> (4 * index)) & 0xF for index in range(4)]
            fields = convert(tuple(fields))
            variant.exp = sum(value << (4 * index) for index, value in enumerate(fields))
            events = []
            for number, address, data in session.events:
                if address >= EXP_BASE:
                    fields = convert(tuple((data >> (4 * index)) & 0xF for index in range(4)))
                    data = sum(value << (4 * index) for index, value in enumerate(fields))
                events.append((number, address, data))
            variant.events = events
        if options.get("freeze") is False:
            variant.ctrl &= ~CTRL_FREEZE
            variant.events = [(number, address, data & ~CTRL_FREEZE if address < EXP_BASE else data)
                              for number, address, data in variant.events]
        if options.get("constellation"):
            variant.events = [(number, address,
                               (data & ~CTRL_CAP64) | (session.ctrl & CTRL_CAP64) if address < EXP_BASE else data)
                              for number, address, data in variant.events]
        if options.get("events_late"):
            variant.events = [(number + 1, address, data) for number, address, data in variant.events]
    return run_session(variant, coefficients, line_class)


# ============================================================================
# Encoding
# ============================================================================

def encode(run, lanes):
    words = [0] * HEADER_WORDS
    results = []
    table = len(words)
    words += [0] * (SESSION_WORDS * len(run.sessions))
    coefficient_table = len(words)
    for taps_i, taps_q in COEFFICIENT_SETS:
        words += [value & 0xFFFF for value in taps_i + taps_q]
    script_offset = len(words)
    for row in run.script:
        words += row
    for index, session in enumerate(run.sessions):
        result = simulate(session)
        results.append(result)
        passes = len(session.symbols)
        header = [0] * SESSION_WORDS
        header[0] = session.line
        header[1] = passes
        header[2] = session.ctrl
        header[3] = session.exp
        header[4] = len(session.events)
        header[5] = len(words)
        words += [sample & 0xFFFF for sample in session.samples]
        header[6] = len(words)
        for slot in session.symbols:
            word = 0x40 if slot.symbol is None else slot.symbol
            if slot.extra is not None:
                word |= 0x80 | (slot.extra << 8)
            words.append(word)
        header[7] = len(words)
        words += result.decisions
        header[8] = len(words)
        words += [sample & 0xFFFF for sample in result.transmit]
        header[9] = len(words)
        for number, address, data in session.events:
            words += [number, address, data]
        header[10] = session.tx_set
        header[11] = result.flags
        reference = getattr(session, "reference", 0)
        if reference:
            far = session.far
            header[12] = reference
            header[13] = len(words)
            expected = [far[number - 8] for number in range(passes - reference, passes)]
            words += expected
            header[14] = sum(1 for want, got in zip(expected, result.decisions[-reference:]) if want == got)
            header[15] = getattr(session, "delay", 0)
        words[table + SESSION_WORDS * index: table + SESSION_WORDS * (index + 1)] = header
    words[0:8] = [MAGIC, VERSION, len(run.sessions), table, len(COEFFICIENT_SETS), coefficient_table,
                  len(run.script), script_offset]
    words[8:16] = run.parameters
    if len(words) > MEMORY_WORDS:
        raise SystemExit("%s: %d words do not fit the bench memory" % (run.name, len(words)))
    return words, results


def write_hex(path, words, run):
    with open(path, "w") as handle:
        handle.write("// Generated by model/gen_cases.py from model/cap_model.py; do not edit.\n")
        handle.write("// run %s: %d words of 16 bits\n" % (run, len(words)))
        for word in words:
            handle.write("%04x\n" % (word & 0xFFFF))


# ============================================================================
# Strength check
# ============================================================================

def strength(run, results, variants):
    """Variants whose outputs differ from the model's on this run's sessions,
    and the required variants that some session listed in run.each misses."""
    detected = []
    gaps = []
    cut = run.parameters[0] if run.name == "core_reset" else 0
    for name, (line_class, options) in variants.items():
        caught = set()
        for index, session in enumerate(run.sessions):
            if index < cut:
                continue
            if caught and index not in run.each:
                continue
            other = simulate(session, line_class, options)
            if other.decisions != results[index].decisions or other.transmit != results[index].transmit:
                caught.add(index)
        if caught:
            detected.append(name)
        if name in run.each_required:
            gaps += ["%s in session %d" % (name, index) for index in run.each if index not in caught]
    return detected, gaps


def feedback_evidence(run, results, variants):
    """For each feedback session, decisions equal to the far-end symbols in the
    last passes, with and without its own feedback pair."""
    rows = []
    for index, session in enumerate(run.sessions):
        delay = session.delay
        reference = session.reference
        passes = len(session.symbols)
        expected = [session.far[number - 8] for number in range(passes - reference, passes)]
        with_pair = sum(1 for want, got in zip(expected, results[index].decisions[-reference:]) if want == got)
        line_class, options = variants["fb_pair_missing_%d" % delay]
        other = simulate(session, line_class, options)
        without = sum(1 for want, got in zip(expected, other.decisions[-reference:]) if want == got)
        rows.append((session.line, delay, with_pair, without, reference))
    return rows


def register_name(address):
    if address < EXP_BASE:
        return "CTRL(%d)" % (address - CTRL_BASE)
    return "EXP(%d)" % (address - EXP_BASE)


def grant_neighbours(run, results):
    """For each timed write of the grant_edge run, the first decision that
    changes when the write applies one pass earlier and one pass later, and
    the pass of the session's next write."""
    rows = []
    for index, session in enumerate(run.sessions):
        events = sorted(session.events)
        for position, (number, address, data) in enumerate(events):
            end = events[position + 1][0] if position + 1 < len(events) else len(session.symbols)
            first = []
            for shift in (-1, 1):
                moved = list(events)
                moved[position] = (number + shift, address, data)
                other = simulate(replace(session, events=moved))
                changed = [pass_number for pass_number, (want, got)
                           in enumerate(zip(results[index].decisions, other.decisions)) if want != got]
                first.append(changed[0] if changed else None)
            rows.append((index, address, data, number, end, first[0], first[1]))
    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--quick", action="store_true", help="skip the strength check")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    variants = build_variants()
    summary = []
    evidence = []
    review = None
    grant = None
    neighbours = []
    failed = False
    for name in RUNS:
        rng = random.Random(SEEDS[name])
        run = BUILDERS[name](rng)
        if name == "review":
            review = run
        words, results = encode(run, arguments.lanes)
        write_hex(out / ("%s.hex" % name), words, name)
        detected, gaps = ([], []) if arguments.quick else strength(run, results, variants)
        missing = [variant for variant in run.required if variant not in detected] + gaps
        summary.append((name, len(words), sum(len(session.symbols) for session in run.sessions), detected))
        print("%-13s %6d words %4d passes  %2d variants caught" % (name, len(words), summary[-1][2], len(detected)))
        if missing and not arguments.quick:
            print("  missed: %s" % ", ".join(sorted(set(variants) - set(detected))))
            print("%s: vectors miss the variants %s" % (name, ", ".join(missing)))
            failed = True
        if name == "feedback" and not arguments.quick:
            evidence = feedback_evidence(run, results, variants)
            for line, delay, with_pair, without, reference in evidence:
                print("  line %d delay %d: %2d of %d decisions right, %2d without its pair"
                      % (line, delay, with_pair, reference, without))
                if without >= with_pair:
                    raise SystemExit("feedback: pair %d does not matter" % delay)
        if name == "grant_edge" and not arguments.quick:
            grant = run
            neighbours = grant_neighbours(run, results)
            for index, address, data, number, end, earlier, later in neighbours:
                print("  session %d %s = %04x from pass %2d: first decision changed at pass %s one pass early, %s one pass late"
                      % (index, register_name(address), data, number, earlier, later))
                # The change must show before the next write, so that each
                # write is judged by its own passes.
                if any(first is None or first >= end for first in (earlier, later)):
                    raise SystemExit("grant_edge: session %d, the write to %s from pass %d changes no decision "
                                     "before pass %d when taken one pass off"
                                     % (index, register_name(address), number, end))
    if failed:
        raise SystemExit("the vectors are too weak")
    if not arguments.quick:
        write_readme(out, summary, variants, evidence, review, grant, neighbours)


REVIEW_PARAMETERS = (
    "passes of line 0 before its stall",
    "session of the first restart of line 2",
    "restarts of line 2",
    "passes of line 2 between restarts",
    "pass of the last session of line 2 whose samples stop half way",
    "first symbol of line 0 after the stall",
    "second symbol of line 0 after the stall",
    "receive sample period in cycles",
)


def write_readme(out, summary, variants, evidence, review, grant, neighbours):
    names = sorted(variants)
    lines = [
        "=================",
        "Testbench vectors",
        "=================",
        "",
        "The files in this folder are generated by ``model/gen_cases.py`` from the",
        "reference model ``model/cap_model.py`` and are not edited by hand. Run",
        "``python3 model/gen_cases.py`` from the repository root to write them again.",
        "The seeds are fixed, so the output is the same on every run.",
        "",
        "These are release 1.1.1's vectors. Release 1.2's are written by the",
        "patched model and generator (``eco/model.patch``, ``eco/bench.patch``)",
        "into ``build/kadina_cap_eco/src/tests/cases`` by ``make eco-src`` and are",
        "not committed; the patched generator adds the echo freeze sessions.",
        "",
        "1. Format",
        "=========",
        "",
        "Each ``RUN.hex`` holds 16-bit words for ``$readmemh``. The header gives the",
        "session table, the transmit coefficient sets, the ring script and eight run",
        "parameters. A session is one line from its start pass to its disable, with",
        "its receive samples, the symbol slot of every pass, the expected decisions,",
        "transmit samples and sticky flags, and the configuration writes with the",
        "pass from which each applies.",
        "",
        "The model has no timing, so the bench chooses the pacing. Its ``tx_timing``",
        "run paces the sessions of ``workload.hex`` in its own way, its",
        "``registers`` run ends with the sessions of ``txcoef.hex``, and its",
        "``one_line`` run ends with those of ``grant_edge.hex``.",
        "",
        "The ring script of the ``registers`` run also covers the register MBIST.",
        "One memory test runs with no line enabled. While it runs, a second start",
        "and a CTRL write that sets the enable bit are refused and other writes are",
        "performed. A start is refused while a line is enabled or in service,",
        "before the test and after it, and the result of the test holds. The model",
        "has no cycles, so a poll row waits for done.",
        "",
        "2. Strength",
        "===========",
        "",
        "The generator runs every session again through faulty versions of the model",
        "and requires that the decisions or transmit samples change for the variants",
        "that each run is meant to catch. The next table gives the runs, their size",
        "and the variants that their vectors expose.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - run",
        "     - words",
        "     - passes",
        "     - variants caught",
    ]
    for name, size, passes, detected in summary:
        lines += ["   * - %s" % name, "     - %d" % size, "     - %d" % passes,
                  "     - %d of %d: %s" % (len(detected), len(names), ", ".join(sorted(detected)) or "none")]
    lines += [
        "",
        "Note that the error never reaches its clip at plus or minus 8191. The slicer",
        "picks the nearest level within the constellation, so the error is at most",
        "1024 in magnitude on CAP-64 and 5120 on CAP-16, where y lies beyond the",
        "outer level. The ``adapt`` run drives CAP-16 at full scale to reach 5120.",
        "",
        "The next table gives, for each session of the ``feedback`` run, how many of",
        "its last decisions equal the far-end symbols, with the model and with the",
        "line's own feedback pair removed.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - line",
        "     - decision delay (pair d)",
        "     - right with the pair",
        "     - right without it",
    ]
    for line, delay, with_pair, without, reference in evidence:
        lines += ["   * - %d" % line, "     - %d" % delay, "     - %d of %d" % (with_pair, reference),
                  "     - %d of %d" % (without, reference)]
    lines += [
        "",
        "3. Review run",
        "=============",
        "",
        "The ``review`` run starts six sessions together and holds fifteen more of",
        "line 2. The six lines get each receive sample in the same cycle until line",
        "0 has made its passes before the stall. Line 0 then makes two passes while",
        "the bench holds dec_ready low, the second without a symbol, and its session",
        "ends there. The two symbols that the bench sends for line 0 after the stall",
        "are never taken, and the second sets the line's sym_drop flag, which the",
        "bench adds to the flags of the session.",
        "",
        "Line 2 is then disabled and enabled again by two ring writes in a row,",
        "once for each of its next eight sessions, and every such session starts",
        "from a start pass in the model. The bench checks a session of line 2 only",
        "as far as it ran before the next restart. The samples of the last session",
        "stop after the first sample of one pass, so that pass never runs.",
        "",
        "Line 2 then runs alone for seven sessions of seven passes, with a cut",
        "restart between each two. A ring reset cuts the frame of the disable",
        "after the core has taken it, so the enable follows eight ring periods",
        "(42 or 43 cycles) later and both writes land in the last pass of the",
        "session, granted zero to three cycles before the disable lands.",
        "The six restarts are aimed at clk phases spread over one period, and",
        "every session after one must start from a start pass. The bench counts",
        "these sessions from the end of the session table and paces them with the",
        "sample period below.",
        "",
        "The run parameters are listed in the next table, by their word in the",
        "file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - word",
        "     - parameter",
        "     - value",
    ]
    for index, (meaning, value) in enumerate(zip(REVIEW_PARAMETERS, review.parameters)):
        shown = "0x%02x" % value if "symbol" in meaning else "%d" % value
        lines += ["   * - %d" % (8 + index), "     - %s" % meaning, "     - %s" % shown]
    lines += [
        "",
        "4. Grant edge sessions",
        "======================",
        "",
        "The sessions of ``grant_edge.hex`` end the ``one_line`` run, because the",
        "bench may hold no more than twelve runs. They are six sessions of line 3",
        "alone, paced at the",
        "sample period below. The writes of a session are all performed at the",
        "same edge around the grant G of their pass. The vectors apply a write",
        "at G-1 or G from that pass and a write at G+1 from the next, as the port",
        "and register description (interface.rst, section 5.2) states. The bench",
        "places receive sample 2n+1 of the pass from the edge that performs the",
        "write and fails the run if the write is not performed exactly there.",
        "",
        "The first three sessions set the freeze bit of CTRL(3) around the grant",
        "of pass %d and clear it around the grant of pass %d, then clear the" % GRANT_PASSES,
        "constellation bit (CAP-16) around the grant of pass %d and set it again" % CONSTELLATION_GRANT_PASSES[0],
        "around the grant of pass %d. The last three change the EC exponent of" % CONSTELLATION_GRANT_PASSES[1],
        "EXP(3) around the grant of pass %d and the RX-I exponent around the grant" % GRANT_PASSES[0],
        "of pass %d. The run parameters are listed in the next table, by their" % GRANT_PASSES[1],
        "word in the file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - word",
        "     - parameter",
        "     - value",
        "   * - 8 to %d" % (7 + len(grant.sessions)),
        "     - edge of the writes of each session (0 is G-1, 1 is G, 2 is G+1)",
        "     - %s" % ", ".join("%d" % grant.parameters[index] for index in range(len(grant.sessions))),
        "   * - 15",
        "     - receive sample period in cycles",
        "     - %d" % grant.parameters[7],
    ]
    lines += [
        "",
        "The next table gives, for each write, the pass from which it applies and",
        "the first decision that changes when the same write applies one pass",
        "earlier or one pass later. Every change falls before the session's next",
        "write or its end, so a design that takes the registers one edge early or",
        "late fails in the passes of that write.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - session",
        "     - write",
        "     - edge",
        "     - applies from pass",
        "     - first change, one pass earlier",
        "     - first change, one pass later",
    ]
    for index, address, data, number, end, earlier, later in neighbours:
        lines += ["   * - %d" % index, "     - %s = 0x%04x" % (register_name(address), data),
                  "     - %s" % GRANT_EDGES[grant.parameters[index]], "     - %d" % number,
                  "     - pass %d" % earlier, "     - pass %d" % later]
    lines += [
        "",
        "5. Fault runs",
        "=============",
        "",
        "``reset_x_fault.sed`` removes the reset of the transmit shaper's sym_ready",
        "flop. ``make reset-x-fault`` applies it to a copy of the RTL under",
        "``build/bench/`` and passes only if the reset bench (``tb/reset_x_tb.sv``)",
        "then finds an unknown control output.",
        "",
        "``decision_latency_fault.sed`` makes the combiner's pass_done one cycle",
        "late. ``make decision-latency-fault`` applies it to a copy of the RTL",
        "under ``build/bench/`` and passes only if the ``workload`` run then fails,",
        "and first on the decision-latency assertion of",
        "``tb/decision_latency_check.sv``.",
        "",
        "Three more targets run a bench on a copy of the RTL in which git restores",
        "the files from before a fix, and pass only if the part of the bench",
        "written for that fix then fails. They are listed in the next table.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - target",
        "     - files restored",
        "     - bench part",
        "   * - ``bridge-unfixed``",
        "     - ``cap_ring_node.sv`` from before 38c22fb",
        "     - held requests cut by a ring reset (``tb/bridge_tb.sv``)",
        "   * - ``review-unfixed``",
        "     - ``cap_config.sv``, ``cap_sequencer.sv`` and ``kadina_cap.sv`` from",
        "       before 6b50846",
        "     - cut restarts of the ``review`` run",
        "   * - ``tx-timing-unfixed``",
        "     - every RTL file as of 961bc0b, the frozen RTL",
        "     - transmit timing of the ``tx_timing`` run",
    ]
    (out / "README.rst").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
