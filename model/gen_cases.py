#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import collections
import os
import random
import shutil
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import crx_model as crx  # noqa: E402
from channel import Channel, marker_bits  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")

# APB placement: valid low for QUIET_BEFORE edges before a start and
# SPACING edges after each start
QUIET_BEFORE = 12
SPACING = 40

# expect.hex holds the output ports in bits 46:0 of a 52-bit word, the rest zero
EXPECT_BITS = 47

KIND_WRITE = 1
KIND_READ = 2


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def word(samples):
    return sum((s & 63) << (6 * n) for n, s in enumerate(samples))


def lim(value):
    return value & 0xFFFFFFF


class Case:
    def __init__(self, name, order, seed):
        self.name = name
        self.model = crx.CrxModel(order)
        self.model.tag_log = []
        self.junk = random.Random(seed)
        self.stim = []
        self.expect = []
        self.apb = []
        self.commands = [0]
        self.files = {}

    @property
    def edge(self):
        return len(self.stim)

    def clock(self, rst_n, valid, word_i, word_q):
        out = self.model.step(rst_n, valid, word_i, word_q)
        self.stim.append((rst_n, valid, word_q, word_i))
        self.expect.append(out)
        self.commands.append(self.model.act_cmd)

    def junk_words(self):
        return self.junk.getrandbits(48), self.junk.getrandbits(48)

    # rst_n low; with a channel the traffic goes on and is lost
    def reset(self, lines=8, channel=None):
        for _ in range(lines):
            if channel is not None:
                self.clock(0, 1, *channel.cycle(self.commands))
            else:
                self.clock(0, 0, *self.junk_words())

    def idle(self, lines):
        for _ in range(lines):
            self.clock(1, 0, *self.junk_words())

    def traffic(self, channel, cycles, gaps=0.0, rng=None):
        for n in range(cycles):
            self.clock(1, 1, *channel.cycle(self.commands))
            if gaps and n + 1 < cycles and rng.random() < gaps:
                self.idle(rng.randint(1, 3))

    def static(self, cycles, word_i, word_q):
        for _ in range(cycles):
            self.clock(1, 1, word_i, word_q)

    # APB transfers
    def _quiet_lines(self):
        count = 0
        for rst_n, valid, _, _ in reversed(self.stim):
            if valid or not rst_n:
                break
            count += 1
        return count

    def _apply(self, start, transfer):
        op, addr = transfer[0], transfer[1]
        if op == "w":
            err = self.model.apb_write(addr, transfer[2])
            self.apb.append((start, KIND_WRITE, err, addr, transfer[2] & 0xFFFFFFFF))
            return None, err
        data, err = self.model.apb_read(addr)
        self.apb.append((start, KIND_READ, err, addr, data))
        return data, err

    def window(self, transfers):
        """Transfers in a quiet stretch, SPACING edges apart; returns their results."""
        self.idle(max(0, QUIET_BEFORE - self._quiet_lines()))
        require(self.model.pipeline_empty(), "pipeline busy at an APB window")
        start = self.edge
        results = [self._apply(start + SPACING * k, t) for k, t in enumerate(transfers)]
        self.idle(SPACING * len(transfers) + 1)
        return results

    def during_traffic(self, transfer):
        """One transfer at the next edge; the case must make its result timing-free."""
        return self._apply(self.edge, transfer)

    def final(self, transfers):
        """Transfers after the last line, where the bench holds smp_valid low."""
        self.idle(max(0, QUIET_BEFORE - self._quiet_lines()))
        require(self.model.pipeline_empty(), "pipeline busy at the end")
        return [self._apply(self.edge, t) for t in transfers]

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        last_rst = self.stim[-1][0]
        last_q, last_i = self.stim[-1][2], self.stim[-1][3]
        with open(os.path.join(folder, "stim.hex"), "w") as f:
            for rst_n, valid, word_q, word_i in self.stim:
                f.write("%025x\n" % (rst_n << 97 | valid << 96 | word_q << 48 | word_i))
            f.write("%025x\n" % (1 << 99 | last_rst << 97 | last_q << 48 | last_i))
        with open(os.path.join(folder, "expect.hex"), "w") as f:
            for value in self.expect:
                require(value >> EXPECT_BITS == 0, "%s: output word %x too wide" % (self.name, value))
                f.write("%013x\n" % value)
        with open(os.path.join(folder, "apb.hex"), "w") as f:
            for start, kind, err, addr, data in self.apb:
                f.write("%024x\n" % (start << 64 | kind << 60 | err << 56 | addr << 32 | data))
            f.write("%024x\n" % (0xF << 60))
        for name, text in self.files.items():
            with open(os.path.join(folder, name), "w") as f:
                f.write(text)


def check_reads(results, expected, what):
    for n, ((data, err), want) in enumerate(zip(results, expected)):
        if want is None:
            continue
        require((data, err) == want, "%s: transfer %d gave %s, expected %s" % (what, n, (data, err), want))


def tags_of(case, first=0):
    return case.model.tag_log[first:]


def tag_fields(tag):
    return {"count": tag >> 16, "phase": (tag >> 8) & 255, "inv": (tag >> 7) & 1, "dist": tag & 127}


def pop_all(count):
    transfers = []
    for _ in range(count):
        transfers.append(("r", crx.TAG_DATA0))
        transfers.append(("r", crx.TAG_DATA1))
    return transfers


# cases

def case_workload(order):
    case = Case("workload", order, 11)
    case.reset()
    case.idle(12)
    channel = Channel(seed=11, ppm=120.0, jitter=0.02, noise=1.2, phase=2.3, frequency=0.02,
                      timing=0.3)
    case.traffic(channel, 8400)
    results = case.final([("r", crx.STATUS), ("r", crx.MARK_COUNT), ("r", crx.TAG_DROPPED),
                          ("r", crx.TIM_SLIPS), ("r", crx.CAR_INTEG), ("r", crx.TIM_INTEG),
                          ("r", crx.TIM_PHASE)] + pop_all(4))
    markers = results[1][0] & 0xFFFF
    require(markers >= 100, "workload: only %d markers" % markers)
    require(results[2][0] == 0, "workload: tags dropped")
    return case


def case_gaps(order):
    case = Case("gaps", order, 12)
    case.reset()
    case.idle(12)
    channel = Channel(seed=12, ppm=-150.0, noise=1.0, phase=0.9, frequency=-0.01, timing=1.2)
    case.traffic(channel, 4000, gaps=0.12, rng=random.Random(12))
    results = case.final([("r", crx.STATUS), ("r", crx.MARK_COUNT), ("r", crx.TIM_SLIPS)]
                         + pop_all(4))
    require(results[1][0] & 0xFFFF >= 45, "gaps: markers missing")
    return case


def case_drift(order):
    case = Case("drift", order, 13)
    case.reset()
    case.idle(12)
    model = case.model

    # a few hundred ppm each way at the default gains
    channel = Channel(seed=13, ppm=260.0, jitter=0.06, noise=1.0, phase=0.5, timing=0.2)
    case.traffic(channel, 4300)
    middle = case.window([("r", crx.TIM_SLIPS)])[0][0]
    channel.ppm = -240.0
    case.traffic(channel, 4300)
    results = case.window([("r", crx.TIM_SLIPS), ("r", crx.TIM_INTEG), ("w", crx.TIM_GAIN, 0x80D)])
    slips = results[0][0]
    require(middle & 0xFFFF >= 3 and middle >> 16 == 0, "drift: first half slips %08x" % middle)
    require(slips >> 16 >= 3, "drift: dropped-symbol slips %08x" % slips)

    # +5%, a repeat slip every five cycles, past 2048 repeats
    # The offset is ramped in over 800 cycles at wider gains. The default gains, or a step or a
    # ramp of 250 cycles at these gains, end in a false lock well short of the offset.
    offset = 0.05
    for n in range(1, 81):
        channel.ppm = offset * 1e6 * n / 80
        case.traffic(channel, 10)
    saturated = model.cover["timing_integ_sat"]
    first = model.slips_repeat
    case.traffic(channel, 5500)
    middle = case.window([("r", crx.TIM_SLIPS)])[0][0]
    case.traffic(channel, 4900)
    held = model.slips_repeat - first
    expected = 4 * (5500 + 4900) * offset / (1 + offset)
    require(abs(held - expected) <= 2,
            "drift: %d repeats at +5%%, %.0f expected" % (held, expected))
    require(model.cover["timing_integ_sat"] == saturated, "drift: timing integrator saturated")

    results = case.final([("r", crx.TIM_SLIPS), ("r", crx.TIM_INTEG), ("r", crx.TIM_PHASE),
                          ("r", crx.MARK_COUNT), ("r", crx.STATUS), ("r", crx.TIM_GAIN)])
    slips = results[0][0]
    require(1024 <= middle & 0xFFFF < 2048, "drift: repeat count at +5%% %08x" % middle)
    require(slips & 0xFFFF >= 2048 and slips >> 16 == model.slips_drop,
            "drift: final slips %08x" % slips)

    # sym_slip shows every slip, except one still waiting for a next valid cycle
    flags = collections.Counter((value >> 45) & 3 for value in case.expect)
    require(flags[3] == 0 and model.slips_drop - 1 <= flags[2] <= model.slips_drop
            and model.slips_repeat - 1 <= flags[1] <= model.slips_repeat,
            "drift: sym_slip flags %s against %d repeats and %d drops"
            % (dict(flags), model.slips_repeat, model.slips_drop))
    return case


def case_ranging(order):
    case = Case("ranging", order, 14)
    case.reset()
    case.idle(12)
    case.window([("w", crx.TIM_GAIN, 0x50D)])
    channel = Channel(seed=14, noise=0.4, phase=0.3, timing=0.1)
    steps = 64
    settle = 4

    # data first, marker last; each frame from the fifth moves 1/16 sample later
    def frame(number):
        if settle <= number < settle + steps:
            channel.timing += 1.0 / 16.0
        return channel.random_bits(320) + marker_bits()

    channel.frame_hook = frame
    case.traffic(channel, 96 * (settle + steps + 1) + 40)
    tags = tags_of(case)
    require(len(tags) == settle + steps + 1, "ranging: %d tags" % len(tags))

    # arrival in 1/64 sample, one step apart
    arrivals = [tag_fields(t)["count"] * 128 + tag_fields(t)["phase"] for t in tags]
    diffs = [b - a - 384 * 128 for a, b in zip(arrivals, arrivals[1:])]
    for n in range(settle - 1, settle + steps - 1):
        require(abs(diffs[n] - 4) <= 2, "ranging: tag %d moved %d/64 sample" % (n + 1, diffs[n]))
    total = sum(diffs[settle - 1:settle + steps - 1])
    require(abs(total - 4 * steps) <= 2, "ranging: %d/64 sample over all steps" % total)
    counts = [tag_fields(t)["count"] for t in tags]
    require(any(b - a != 384 for a, b in zip(counts, counts[1:])), "ranging: no slip between tags")
    results = case.final([("r", crx.STATUS), ("r", crx.TIM_SLIPS)] + pop_all(len(tags))
                         + [("r", crx.STATUS)])
    require(results[1][0] & 0xFFFF >= 1, "ranging: no slip")
    return case


def case_trace(order):
    case = Case("trace", order, 15)
    case.reset()
    case.idle(12)
    check_reads(case.window([("w", crx.TRACE_CTRL, 3), ("w", crx.CTRL, 2), ("r", crx.STATUS),
                             ("r", crx.TRACE_DATA0), ("w", crx.TRACE_INDEX, 5),
                             ("r", crx.TRACE_INDEX)]),
                [(None, 0), (None, 0), (0x14, 0), (0, 1), (None, 0), (5, 0)], "trace arm")
    channel = Channel(seed=15, noise=1.0, phase=1.0, frequency=0.04, timing=0.7)
    case.traffic(channel, 600)
    results = case.window([("r", crx.STATUS), ("w", crx.CTRL, 2), ("r", crx.TRACE_DATA1),
                           ("r", crx.TRACE_INDEX), ("r", crx.TRACE_CTRL)])
    check_reads(results, [None, (None, 0), (0, 1), (5, 0), (3, 0)], "trace armed")
    require(results[0][0] & 0xF == 0x4, "trace: not armed")
    case.traffic(channel, 500)
    transfers = [("r", crx.STATUS), ("w", crx.TRACE_INDEX, 0)]
    for _ in range(256):
        transfers += [("r", crx.TRACE_DATA0), ("r", crx.TRACE_DATA1)]
    transfers += [("r", crx.TRACE_INDEX), ("r", crx.CAR_INTEG)]
    results = case.final(transfers)
    require(results[0][0] & 0xC == 0x8, "trace: not frozen")
    entries = [results[3 + 2 * n][0] << 32 | results[2 + 2 * n][0] for n in range(256)]
    integ = [crx.signed(entry >> 28, 14) for entry in entries]
    require(max(integ) >= 4 and min(integ) < 4, "trace: integrator never crosses 2**16")
    return case


def case_loop_limits(order):
    case = Case("loop_limits", order, 16)
    case.reset()
    case.idle(12)
    channel = Channel(seed=16, noise=1.0, phase=0.6, frequency=0.03, timing=0.4)
    cover = case.model.cover

    # locked with the integrator pinned at a small limit, first high, then low
    case.window([("w", crx.CAR_LIM_HI, 12000), ("w", crx.CAR_LIM_LO, lim(-12000)),
                 ("r", crx.CAR_LIM_LO)])
    case.traffic(channel, 500)
    channel.frequency = -0.03
    case.traffic(channel, 500)
    case.window([("r", crx.CAR_INTEG)])
    require(cover["clamp_hi"] > 100 and cover["clamp_lo"] > 100, "loop_limits: limits not reached")

    # actuator at its end stop, so the carrier phase stays put and the largest gains wind up
    case.window([("w", crx.CAR_LIM_HI, 0x7FFFFFF), ("w", crx.CAR_LIM_LO, 0x8000000),
                 ("w", crx.CAR_GAIN, 0xF0F)])
    channel.laser_gain = 0.0
    channel.frequency = 0.0
    gaps = random.Random(16)
    for phase in (0.5, -0.5, 0.5):
        channel.phase = phase
        case.traffic(channel, 150, gaps=0.2, rng=gaps)
    case.window([("r", crx.CAR_INTEG), ("r", crx.CAR_GAIN)])
    for key in ("cmd_sat_hi", "cmd_sat_lo", "hold_hi", "hold_lo"):
        require(cover[key] > 0, "loop_limits: no %s" % key)
    channel.laser_gain = 0.0015
    channel.frequency = 0.02

    # crossed limits
    case.window([("w", crx.CAR_GAIN, 0x208), ("w", crx.CAR_LIM_HI, lim(-1000)),
                 ("w", crx.CAR_LIM_LO, 1000)])
    case.traffic(channel, 200)

    # zero gains
    case.window([("r", crx.CAR_INTEG), ("w", crx.CAR_LIM_HI, 0x7FFFFFF),
                 ("w", crx.CAR_LIM_LO, 0x8000000), ("w", crx.CAR_GAIN, 0x000),
                 ("w", crx.TIM_GAIN, 0x000)])
    case.traffic(channel, 400)
    case.window([("r", crx.CAR_INTEG), ("r", crx.TIM_INTEG), ("r", crx.TIM_GAIN)])

    # largest timing gains
    case.window([("w", crx.CAR_GAIN, 0x208), ("w", crx.TIM_GAIN, 0xF0F)])
    case.traffic(channel, 400)
    for key in ("timing_integ_sat", "slip_repeat", "slip_drop"):
        require(cover[key] > 0, "loop_limits: no %s" % key)

    # defaults again, relock
    case.window([("w", crx.TIM_GAIN, 0x50C), ("w", crx.CAR_GAIN, 0x208)])
    case.traffic(channel, 800)
    case.final([("r", crx.CAR_INTEG), ("r", crx.TIM_INTEG), ("r", crx.TIM_SLIPS),
                ("r", crx.TIM_PHASE), ("r", crx.CAR_LIM_HI), ("r", crx.CAR_LIM_LO),
                ("r", crx.MARK_COUNT)])
    return case


def case_marker(order):
    case = Case("marker", order, 17)
    case.reset()
    case.idle(12)
    channel = Channel(seed=17, noise=0.8, phase=0.3, timing=0.6)
    flips = random.Random(17)
    specs = collections.deque()

    # 197 symbols a frame, so the marker moves one lane per frame
    def frame(number):
        if specs:
            inverted, count = specs.popleft()
            chosen = sorted(flips.sample(range(64), count))
            return channel.random_bits(133) + marker_bits(inverted, chosen)
        return channel.random_bits(197)

    channel.frame_hook = frame

    def group(spec_list):
        first = len(case.model.tag_log)
        specs.extend(spec_list)
        frames_left = len(spec_list) + 1
        case.traffic(channel, int(frames_left * 197 / 4) + 20)
        require(not specs, "marker: frames not sent")
        return tags_of(case, first)

    case.traffic(channel, 300)
    tags = group([(False, 0)] * 4 + [(True, 0)] * 4 + [(False, 0), (False, 8), (False, 9),
                                                         (True, 8), (True, 9), (False, 0)])
    fields = [tag_fields(t) for t in tags]
    require([(f["inv"], f["dist"]) for f in fields]
            == [(0, 0)] * 4 + [(1, 0)] * 4 + [(0, 0), (0, 8), (1, 8), (0, 0)],
            "marker: threshold 8 tags %s" % fields)
    require(sorted(f["count"] & 3 for f in fields[:4]) == [0, 1, 2, 3], "marker: lanes")
    require(sorted(f["count"] & 3 for f in fields[4:8]) == [0, 1, 2, 3], "marker: inverted lanes")

    case.window([("w", crx.MARK_THRESH, 3), ("r", crx.MARK_COUNT)])
    tags = group([(False, 3), (False, 4), (True, 3), (True, 4), (False, 0)])
    require([(tag_fields(t)["inv"], tag_fields(t)["dist"]) for t in tags] == [(0, 3), (1, 3), (0, 0)],
            "marker: threshold 3")

    case.window([("w", crx.MARK_THRESH, 0)])
    tags = group([(False, 0), (False, 1), (True, 0), (True, 1), (False, 0)])
    require([(tag_fields(t)["inv"], tag_fields(t)["dist"]) for t in tags] == [(0, 0), (1, 0), (0, 0)],
            "marker: threshold 0")

    # nearly every lane hits at threshold 31, so the FIFO fills and drops
    check_reads(case.window([("r", crx.STATUS), ("w", crx.MARK_THRESH, 31), ("r", crx.MARK_THRESH)]),
                [None, (None, 0), (31, 0)], "marker: threshold 31")
    case.traffic(channel, 320)
    results = case.final([("r", crx.STATUS), ("r", crx.TAG_DROPPED), ("r", crx.MARK_COUNT),
                          ("w", crx.MARK_THRESH, 8)] + pop_all(256)
                         + [("r", crx.STATUS), ("r", crx.TAG_DATA0), ("r", crx.TAG_DATA1),
                            ("r", crx.TAG_DROPPED)])
    require(results[0][0] == 0x10020, "marker: FIFO not full, status %x" % results[0][0])
    require(results[1][0] > 0, "marker: nothing dropped")
    require(results[2][0] >> 16 > 0, "marker: no extra hits")
    require(results[-4][0] == 0x10 and results[-3] == (0, 1), "marker: empty pop")
    cover = case.model.cover
    for lane in range(4):
        for pol in ("norm", "inv"):
            require(cover["marker_lane%d_%s" % (lane, pol)] > 0, "marker: lane %d %s" % (lane, pol))
    return case


def case_snapshot(order):
    case = Case("snapshot", order, 18)
    case.reset()
    case.idle(12)
    gaps = random.Random(18)
    channel = Channel(seed=18, amplitude=30.0, noise=1.0, phase=2.9, timing=0.9)
    check_reads(case.window([("w", crx.CTRL, 1), ("r", crx.STATUS), ("r", crx.SNAP_DATA0),
                             ("r", crx.SNAP_INDEX)]),
                [(None, 0), (0x11, 0), (0, 1), (0, 0)], "snapshot trigger")
    case.traffic(channel, 100, gaps=0.1, rng=gaps)
    results = case.window([("w", crx.CTRL, 1), ("r", crx.STATUS), ("r", crx.SNAP_DATA2),
                           ("r", crx.SNAP_INDEX)])
    check_reads(results, [(None, 0), None, (0, 1), (0, 0)], "snapshot capturing")
    require(results[1][0] & 0xF == 0x1, "snapshot: not capturing")
    case.traffic(channel, 200, gaps=0.1, rng=gaps)
    results = case.window([("r", crx.STATUS), ("w", crx.SNAP_INDEX, 255), ("r", crx.SNAP_DATA0),
                           ("r", crx.SNAP_DATA1), ("r", crx.SNAP_DATA2), ("r", crx.SNAP_INDEX),
                           ("r", crx.SNAP_DATA1), ("w", crx.CTRL, 1), ("r", crx.STATUS)])
    check_reads(results, [None, None, None, None, None, (0, 0), None, None, None], "snapshot frozen")
    require(results[0][0] & 0xF == 0x2 and results[8][0] & 0xF == 0x1, "snapshot: states")
    case.traffic(channel, 300, gaps=0.1, rng=gaps)
    transfers = [("r", crx.STATUS), ("w", crx.SNAP_INDEX, 0)]
    for index in (0, 1, 2, 3, 128, 129, 254, 255):
        if index in (128, 254):
            transfers.append(("w", crx.SNAP_INDEX, index))
        transfers += [("r", crx.SNAP_DATA0), ("r", crx.SNAP_DATA1), ("r", crx.SNAP_DATA2)]
    transfers.append(("r", crx.SNAP_INDEX))
    results = case.final(transfers)
    require(results[0][0] & 0xF == 0x2, "snapshot: not frozen")
    require(results[-1][0] == 0, "snapshot: index did not wrap")
    return case


def case_windup(order):
    case = Case("windup", order, 21)
    case.reset()
    case.idle(12)
    model = case.model
    cover = model.cover
    gaps = random.Random(21)

    # I stays positive, so the timing error is zero and d follows the sign of Q: +496 or -512
    level = word([31] * 8)
    rising = word([31] * 8)
    falling = word([-32] * 8)

    # Samples 6 and 7 of the last cycle before a turn already carry the new sign, so lane 0
    # of the first cycle after the turn reads it and that cycle's error is the full -512
    # or +496.
    def run(cycles, word_q, turn_q=None, gap_rate=0.0):
        for n in range(cycles):
            if turn_q is not None and n == cycles - 1:
                word_q = (word_q & (1 << 36) - 1) | (turn_q & ~((1 << 36) - 1))
            case.clock(1, 1, level, word_q)
            if gap_rate and n + 1 < cycles and gaps.random() < gap_rate:
                case.idle(gaps.randint(1, 3))

    # The long travel between the limits runs at ki = 15, a few cycles instead of 17,000 and
    # 33,000 at ki = 4. Every cycle at a limit and after a turn runs at ki = 4, kp = 2.
    case.window([("w", crx.CAR_GAIN, 0xF02), ("w", crx.CAR_LIM_HI, 0x7FFFFFF),
                 ("w", crx.CAR_LIM_LO, 0x8000000)])
    run(40, rising)
    case.window([("w", crx.CAR_GAIN, 0x402)])
    holds = cover["hold_hi"]
    run(300, rising, falling, 0.1)
    require(model.carrier_integ == (1 << 27) - 1 and model.act_cmd == 32767 and model.sat_hi,
            "windup: command not pinned high")
    require(cover["hold_hi"] - holds > 200, "windup: integrator not held at the high limit")

    # errors reversed, then on to the low limit
    run(600, falling, gap_rate=0.1)
    require(model.act_cmd < 32767 - 1000, "windup: command did not fall")
    case.window([("w", crx.CAR_GAIN, 0xF02)])
    run(40, falling)
    case.window([("w", crx.CAR_GAIN, 0x402)])
    holds = cover["hold_lo"]
    run(300, falling, rising, 0.1)
    require(model.carrier_integ == -(1 << 27) and model.act_cmd == -32768 and model.sat_lo,
            "windup: command not pinned low")
    require(cover["hold_lo"] - holds > 200, "windup: integrator not held at the low limit")

    run(400, rising, gap_rate=0.1)
    results = case.final([("r", crx.CAR_INTEG), ("r", crx.TIM_PHASE), ("r", crx.TIM_INTEG),
                          ("r", crx.CAR_GAIN), ("r", crx.MARK_COUNT)])
    require(results[1][0] == 0x20000 and results[2][0] == 0, "windup: timing loop moved")
    return case


# Transmitted symbols for the polarity case: (bit, channel inverted, last symbol of a marker)
def polarity_symbols(rng):
    symbols = []

    def data(count, inverted):
        symbols.extend((rng.getrandbits(1), inverted, 0) for _ in range(count))

    # Transmitted symbol j comes out as symbol j + 1, so a marker ends in lane
    # (j_last + 1) mod 4.
    def marker(inverted, lane):
        data((lane - len(symbols) - 64) % 4, inverted)
        bits = marker_bits()
        symbols.extend((bit, inverted, 0) for bit in bits[:-1])
        symbols.append((bits[-1], inverted, 1))

    # loop at 180 degrees, then slipped back to 0 twice
    data(61, True)
    marker(True, 1)
    data(57, True)
    data(31, False)
    marker(False, 0)
    data(45, False)
    data(29, True)
    marker(True, 3)
    data(63, True)
    data(33, False)
    marker(False, 2)
    data(50 + (-len(symbols) - 50) % 4, False)
    return symbols


def case_polarity(order):
    case = Case("polarity", order, 22)
    case.reset()
    case.idle(12)
    rng = random.Random(22)
    symbols = polarity_symbols(rng)
    amplitudes = [rng.randint(6, 31) for _ in symbols]

    # Two samples a symbol with the midpoint at zero at every sign change, so the timing error
    # stays zero and the phase keeps its reset value. Q is zero, so the carrier loop rests.
    received = [(-a if bit else a) * (-1 if inverted else 1)
                for (bit, inverted, _), a in zip(symbols, amplitudes)]
    samples = []
    for value, after in zip(received, received[1:] + received[-1:]):
        samples.append(value)
        samples.append(0 if (value < 0) != (after < 0) else (value + after) // 2)

    # a bubble after the cycle whose lane 3 ends a marker, a few more at random
    ends = [j + 1 for j, (_, _, last) in enumerate(symbols) if last]
    bubbles = {n // 4 for n in ends if n % 4 == 3}
    quiet = word([0] * 8)
    for cycle in range(len(samples) // 8):
        case.clock(1, 1, word(samples[8 * cycle:8 * cycle + 8]), quiet)
        if cycle in bubbles or rng.random() < 0.04:
            case.idle(rng.randint(1, 2))

    results = case.final([("r", crx.MARK_COUNT), ("r", crx.TIM_PHASE), ("r", crx.TIM_SLIPS)]
                         + pop_all(len(ends)) + [("r", crx.STATUS)])
    require(results[0][0] == len(ends) and results[1][0] == 0x20000 and results[2][0] == 0,
            "polarity: markers %08x, phase %05x, slips %08x" % tuple(r[0] for r in results[:3]))
    tags = [tag_fields(t) for t in tags_of(case)]
    planned = [(n, symbols[n - 1][1]) for n in ends]
    require([(t["count"], t["inv"], t["dist"]) for t in tags] == [(n, int(inv), 0) for n, inv in planned],
            "polarity: tags %s" % tags)
    require(sorted(n % 4 for n in ends) == [0, 1, 2, 3], "polarity: marker lanes")

    lines = ["%04x" % (last << 10 | inverted << 9 | bit << 8 | a)
             for (bit, inverted, last), a in zip(symbols, amplitudes)]
    case.files["sent.hex"] = "\n".join(lines + ["8000"]) + "\n"
    return case


DEFAULT_READS = [
    (crx.ID, crx.ID_VALUE), (crx.CTRL, 0), (crx.STATUS, 0x10), (crx.CAR_GAIN, 0x208),
    (crx.CAR_LIM_HI, 0x7FFFFFF), (crx.CAR_LIM_LO, 0x8000000), (crx.CAR_INTEG, 0),
    (crx.TIM_GAIN, 0x50C), (crx.TIM_INTEG, 0), (crx.TIM_PHASE, 0x20000), (crx.TIM_SLIPS, 0),
    (crx.MARK_THRESH, 8), (crx.MARK_COUNT, 0), (crx.TAG_DROPPED, 0), (crx.TAG_DATA1, 0),
    (crx.SNAP_INDEX, 0), (crx.TRACE_CTRL, 0), (crx.TRACE_INDEX, 0),
]


def case_reset_clk(order):
    case = Case("reset_clk", order, 19)
    case.reset()
    case.idle(12)

    # defaults and decode errors
    transfers = [("r", addr) for addr, _ in DEFAULT_READS]
    expected = [(value, 0) for _, value in DEFAULT_READS]
    transfers += [("r", 0x00C), ("r", 0x03C), ("r", 0x04C), ("r", 0x070), ("r", 0xFFC),
                  ("r", crx.CAR_GAIN | 2), ("w", crx.ID, 0), ("w", crx.STATUS, 0x3F),
                  ("w", crx.TAG_DATA0, 1), ("w", crx.TIM_PHASE, 0), ("w", 0x048, 5),
                  ("r", crx.TAG_DATA0)]
    expected += [(0, 1)] * 5 + [(0x208, 0)] + [(None, 1)] * 5 + [(0, 1)]
    check_reads(case.window(transfers), expected, "reset_clk defaults")

    # configuration away from the defaults
    config = [(crx.CAR_GAIN, 0x307), (crx.TIM_GAIN, 0x40B), (crx.MARK_THRESH, 6),
              (crx.TRACE_CTRL, 9), (crx.SNAP_INDEX, 17), (crx.TRACE_INDEX, 33),
              (crx.CAR_LIM_HI, 0x3FFFFFF), (crx.CAR_LIM_LO, 0xC000000)]
    transfers = [("w", addr, value) for addr, value in config]
    transfers += [("r", crx.CAR_GAIN), ("r", crx.CAR_LIM_LO), ("w", crx.TIM_GAIN, 0xFFFFFFFF),
                  ("r", crx.TIM_GAIN), ("w", crx.TIM_GAIN, 0x40B)]
    check_reads(case.window(transfers),
                [(None, 0)] * 8 + [(0x307, 0), (0xC000000, 0), (None, 0), (0xF0F, 0), (None, 0)],
                "reset_clk config")

    channel = Channel(seed=19, noise=1.0, phase=0.8, frequency=0.015, timing=0.5, ppm=80.0)
    case.traffic(channel, 1200)

    # long reset in traffic, then reads of registers that traffic cannot change; the
    # first 60 edges after the release are left free for the testbench's own access
    case.reset(60, channel)
    case.traffic(channel, 70)
    check_reads([case.during_traffic(("r", crx.CAR_GAIN))], [(0x208, 0)], "reset_clk after release")
    case.traffic(channel, SPACING)
    check_reads([case.during_traffic(("r", crx.MARK_THRESH))], [(8, 0)], "reset_clk after release")
    case.traffic(channel, 1000)

    # one-line reset pulse
    case.reset(1, channel)
    case.traffic(channel, 700)
    results = case.final([("r", crx.STATUS), ("r", crx.MARK_COUNT), ("r", crx.TIM_SLIPS),
                          ("r", crx.TAG_DATA1), ("r", crx.TRACE_INDEX), ("r", crx.CAR_LIM_HI),
                          ("r", crx.TAG_DATA0), ("r", crx.TAG_DATA1), ("r", crx.TAG_DROPPED)])
    require(results[3] == (0, 0), "reset_clk: TAG_DATA1 kept over reset")
    require(results[1][0] > 0, "reset_clk: no markers after the pulse")
    return case


def latency_run(order, event):
    case = Case("latency", order, 20)
    case.reset()
    case.idle(12)
    case.window([("w", crx.CAR_GAIN, 0x00F), ("w", crx.TIM_GAIN, 0x00F)])
    steady = word([31] * 8)
    quiet_q = word([0] * 8)

    # one cycle with a timing error of 248 moves mu to 124 and leaves the NCO step at 0
    case.static(16, steady, quiet_q)
    case.static(1, word([-31, -31, 31, 31, 31, 31, 31, 31]), quiet_q)
    case.static(24, steady, quiet_q)
    event_edge = case.edge
    case.static(1, steady, word([0] * 7 + [31]) if event else quiet_q)
    case.static(24, steady, quiet_q)
    case.idle(QUIET_BEFORE)
    case.final([("r", crx.TIM_PHASE), ("r", crx.TIM_INTEG), ("r", crx.CAR_INTEG)])
    return case, event_edge


def case_latency(order):
    case, event_edge = latency_run(order, True)
    plain, _ = latency_run(order, False)
    require(plain.model.step_reg == 0 and (plain.model.phase >> 8) & 255 > 64,
            "latency: phase not parked")
    changed = [n for n, (a, b) in enumerate(zip(case.expect, plain.expect))
               if (a >> 29) & 0xFFFF != (b >> 29) & 0xFFFF]
    require(changed, "latency: act_cmd never depends on sample 7")
    latency = changed[0] - event_edge + 1
    case.files["latency.txt"] = "%d\n" % latency
    return case


# Long cases
#
# A long case is written as runs of equal lines in segments.hex, so that it can hold millions
# of edges. A hold of constant samples is stepped on the model until one more step leaves its
# state as it was, apart from the symbol count. The rest of the hold would repeat that step,
# so it is counted forward on the symbol counter instead of stepped.

SEGMENT_EDGE_LIMIT = 1 << 32


def steady_state(model):
    skipped = ("count", "edge", "cover", "pipe")
    state = {key: value for key, value in vars(model).items() if key not in skipped}
    state["pipe"] = [None if cyc is None else [getattr(cyc, slot, None) for slot in cyc.__slots__ if slot != "count"]
                     for cyc in model.pipe]
    return repr(state)


class LongCase(Case):
    def __init__(self, name, order, seed):
        super().__init__(name, order, seed)
        self.repeats = []
        self.edges = 0

    @property
    def edge(self):
        return self.edges

    def clock(self, rst_n, valid, word_i, word_q):
        super().clock(rst_n, valid, word_i, word_q)
        self.repeats.append(1)
        self.edges += 1

    def hold(self, cycles, word_i, word_q):
        model = self.model
        stepped = 0
        while stepped < cycles:
            before = steady_state(model)
            self.clock(1, 1, word_i, word_q)
            stepped += 1
            if steady_state(model) == before:
                break
        rest = cycles - stepped
        model.count = (model.count + 4 * rest) & crx.MASK48
        model.edge += rest
        self.repeats[-1] += rest
        self.edges += rest

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        runs = []
        for (rst_n, valid, word_q, word_i), value, count in zip(self.stim, self.expect, self.repeats):
            require(value >> EXPECT_BITS == 0, "%s: output word %x too wide" % (self.name, value))
            line = rst_n << 97 | valid << 96 | word_q << 48 | word_i
            if runs and runs[-1][1:] == [line, value]:
                runs[-1][0] += count
            else:
                runs.append([count, line, value])
        last = runs[-1][1] & ~(1 << 96)
        with open(os.path.join(folder, "segments.hex"), "w") as f:
            for count, line, value in runs:
                require(count < SEGMENT_EDGE_LIMIT, "%s: run of %d edges" % (self.name, count))
                f.write("%046x\n" % (count << 152 | line << 52 | value))
            f.write("%046x\n" % ((1 << 99 | last) << 52))
        with open(os.path.join(folder, "apb.hex"), "w") as f:
            for start, kind, err, addr, data in self.apb:
                f.write("%024x\n" % (start << 64 | kind << 60 | err << 56 | addr << 32 | data))
            f.write("%024x\n" % (0xF << 60))


# The symbol counter keeps the valid-cycle count in two 23-bit halves.
COUNT_HALF = 1 << 23


def case_count_carry(order):
    case = LongCase("count_carry", order, 23)
    case.reset()
    case.idle(12)
    zero = word([0] * 8)

    # With zero samples every interpolant is 0, both loops rest and every decision is 0. Each
    # lane's distance is then the marker's weight, 29, so at threshold 31 every valid cycle
    # writes a tag for lane 0. The FIFO takes the 256 cycles around the carry.
    before = COUNT_HALF - 128
    case.hold(before, zero, zero)
    case.window([("w", crx.MARK_THRESH, 31)])
    case.hold(256, zero, zero)
    results = case.final([("r", crx.STATUS), ("r", crx.TAG_DROPPED), ("r", crx.MARK_COUNT)]
                         + pop_all(256) + [("r", crx.STATUS), ("r", crx.TIM_PHASE)])
    counts = [tag_fields(t)["count"] for t in tags_of(case)]
    require(counts == [4 * (before + n) for n in range(256)], "count_carry: tag counts %s" % counts[:4])
    require(counts[0] < 4 * COUNT_HALF <= counts[-1], "count_carry: tags do not cross the carry")
    require(results[0][0] == 0x10020 and results[1][0] == 0 and results[2][0] == 768 << 16 | 256,
            "count_carry: status %x, dropped %d, markers %08x" % tuple(r[0] for r in results[:3]))
    require(results[-1][0] == 0x20000, "count_carry: timing loop moved")
    return case


CASES = [
    ("workload", case_workload, "closed loops locking from reset, then sustained traffic"),
    ("gaps", case_gaps, "random smp_valid gaps of one to three cycles"),
    ("drift", case_drift, "symbol-rate offset of +260 then -240 ppm with jitter, slips both ways, "
                          "then +5% at wider timing gains past 2048 repeat slips"),
    ("ranging", case_ranging, "marker arrival stepped by 1/16 sample over two symbols"),
    ("trace", case_trace, "decimated loop trace while the carrier integrator passes 2**16"),
    ("loop_limits", case_loop_limits, "integrator limits, hold, command saturation, gains 0 and 15"),
    ("marker", case_marker, "lanes, polarities, threshold edges, full tag FIFO"),
    ("snapshot", case_snapshot, "snapshot trigger, capture, read-back and re-trigger"),
    ("reset_clk", case_reset_clk, "rst_n in mid-traffic, register defaults, decode errors"),
    ("latency", case_latency, "one change of smp_q sample 7 on a parked phase"),
    ("windup", case_windup, "command pinned at each end of its range, then the error reversed"),
    ("polarity", case_polarity, "inverted and normal markers ending in each lane, known data"),
    ("count_carry", case_count_carry, "zero samples past 2**23 valid cycles, tags read across the "
                                      "symbol counter's carry between its halves"),
]

README = """\
Generated by model/gen_cases.py from the reference model (make model); change the generator, not these files.

The cases are for INTERP_ORDER {order}. Each folder holds stim.hex, expect.hex and apb.hex in the
testbench's case format. The latency folder also holds latency.txt, the sample-to-command
latency in clk edges, and the polarity folder holds sent.hex, the transmitted symbols. APB
transfers sit where no valid cycle is in flight, except the two reads that follow the long reset
in reset_clk, which go to registers that traffic cannot change.

The count_carry case is over 2**23 edges long, so its folder holds segments.hex in place of
stim.hex and expect.hex. Each line is a run of equal edges: [183:152] the number of edges,
[151:52] the stim.hex line and [51:0] the expect.hex word.

| case | contents |
|---|---|
{rows}
"""


def generate(folder, order, names):
    os.makedirs(folder, exist_ok=True)
    edges = 0
    for name, function, _ in CASES:
        if names and name not in names:
            continue
        case = function(order)
        case.write_files(os.path.join(folder, name))
        edges += case.edge
        print("%-12s %6d edges %5d transfers" % (name, case.edge, len(case.apb)))
    rows = "\n".join("| %s | %s |" % (name, text) for name, _, text in CASES)
    with open(os.path.join(folder, "README"), "w") as f:
        f.write(README.format(order=order, rows=rows))
    print("%-12s %6d edges" % ("total", edges))


def expect_format(folder):
    problems = []
    for root, _, files in os.walk(folder):
        if "expect.hex" not in files:
            continue
        path = os.path.join(root, "expect.hex")
        with open(path) as f:
            for number, line in enumerate(f, 1):
                text = line.strip()
                try:
                    value = int(text, 16)
                except ValueError:
                    value = -1
                if len(text) != 13 or value < 0 or value >> EXPECT_BITS:
                    problems.append("format: %s line %d" % (os.path.relpath(path, folder), number))
                    break
    return problems


def compare(reference, fresh):
    differences = expect_format(reference)
    for root, _, files in os.walk(fresh):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), fresh)
            mine = os.path.join(reference, path)
            if not os.path.exists(mine):
                differences.append("missing: " + path)
                continue
            with open(mine, "rb") as a, open(os.path.join(root, name), "rb") as b:
                if a.read() != b.read():
                    differences.append("differs: " + path)
    for root, _, files in os.walk(reference):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), reference)
            if not os.path.exists(os.path.join(fresh, path)):
                differences.append("not generated: " + path)
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", type=int, default=2)
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    if not args.check:
        generate(args.out, args.order, args.cases)
        return 0

    scratch = tempfile.mkdtemp(prefix="crx_cases_")
    try:
        generate(scratch, args.order, [])
        differences = compare(args.out, scratch)
    finally:
        shutil.rmtree(scratch)
    for line in differences:
        print(line)
    if differences:
        print("CASES DIFFER")
        return 1
    print("CASES MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
