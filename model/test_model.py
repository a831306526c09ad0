#!/usr/bin/env python3
"""Self-checks of the reference model; run with pytest or plain python."""

import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crx_model as crx  # noqa: E402
import gen_cases  # noqa: E402
from channel import Channel  # noqa: E402


def lagrange(taps, mu):
    xm1, x0, x1, x2 = taps
    return (xm1 * (-mu * (mu - 1) * (mu - 2) / 6) + x0 * ((mu + 1) * (mu - 1) * (mu - 2) / 2)
            + x1 * (-(mu + 1) * mu * (mu - 2) / 2) + x2 * ((mu + 1) * mu * (mu - 1) / 6))


def parabolic(taps, mu):
    xm1, x0, x1, x2 = taps
    v1 = Fraction(-x2 + 3 * x1 - x0 - xm1, 2)
    v2 = Fraction(x2 - x1 - x0 + xm1, 2)
    return x0 + mu * (v1 + v2 * mu)


def clamp8(value):
    return max(-128, min(127, value))


def run_loop(channel, cycles, order=2, model=None):
    model = model or crx.CrxModel(order)
    model.tag_log = []
    commands = [0]
    for _ in range(6):
        model.step(0, 0, 0, 0)
        commands.append(0)
    for _ in range(cycles):
        model.step(1, 1, *channel.cycle(commands))
        commands.append(model.act_cmd)
    return model


def test_interpolators():
    rng = random.Random(1)
    for _ in range(3000):
        taps = [rng.randint(-32, 31) for _ in range(4)]
        window = [0] * 4 + taps + [0] * 6
        mu = rng.randint(0, 255)
        m = -1
        f = Fraction(mu, 256)

        exact = taps[1] + (taps[2] - taps[1]) * f
        assert crx.interp1(window, m, mu) == clamp8(math.floor(4 * exact + Fraction(1, 2)))

        exact = parabolic(taps, f)
        assert crx.interp2(window, m, mu) == clamp8(math.floor(4 * exact + Fraction(1, 2)))

        # 21845 / 2**16 is 1/3 less 1.5e-5 of it, up to 0.004 on the 8-bit result
        exact = 4 * lagrange(taps, mu / 256.0)
        got = crx.interp3(window, m, mu)
        if -128 < got < 127:
            assert abs(got - exact) <= 0.504, (taps, mu, got, exact)


def test_loops_lock():
    channel = Channel(seed=3, noise=0.5, phase=0.7, frequency=0.02, timing=0.8, ppm=50.0)
    model = run_loop(channel, 1500)
    tags = [gen_cases.tag_fields(t) for t in model.tag_log]
    assert len(tags) >= 15
    late = tags[-10:]
    assert all(t["dist"] == 0 and t["inv"] == 0 for t in late)
    assert all(b["count"] - a["count"] == 320 for a, b in zip(late, late[1:]))
    residual = math.remainder(channel.phase, math.pi)
    assert abs(residual) < 0.15, residual


def test_slips_both_ways():
    channel = Channel(seed=4, noise=0.8, phase=0.2, timing=0.0, ppm=300.0, jitter=0.05)
    model = run_loop(channel, 2500)
    channel.ppm = -300.0
    run_loop_continue(model, channel, 3500)
    assert model.slips_repeat >= 2 and model.slips_drop >= 2, (model.slips_repeat, model.slips_drop)


def run_loop_continue(model, channel, cycles):
    commands = [model.act_cmd] * 8
    for _ in range(cycles):
        model.step(1, 1, *channel.cycle(commands))
        commands.append(model.act_cmd)


def test_slip_flag():
    # Lane 3 of one valid cycle and lane 0 of the next lie 2 + (P' - P) / 2**16 samples apart.
    # That is about 0 after a repeat slip and about 4 after a drop.
    channel = Channel(seed=6, noise=0.8, phase=0.4, timing=0.0, ppm=1000.0, jitter=0.05)
    model = crx.CrxModel(2)
    model.debug = []
    commands = [0] * 8
    for _ in range(6):
        model.step(0, 0, 0, 0)
    flags = []
    for n in range(1800):
        if n == 700:
            channel.ppm = -1000.0
        model.step(1, 1, *channel.cycle(commands))
        commands.append(model.act_cmd)
        if model.sym_valid:
            flags.append(model.sym_slip)
    phases = [cycle.phase for cycle in model.debug[:len(flags)]]
    kinds = {0: 0, 1: 0, 2: 0}
    for n in range(1, len(flags)):
        gap = 2 + (phases[n] - phases[n - 1]) / 65536
        expected = 1 if gap < 1 else 2 if gap > 3 else 0
        assert abs(gap - (2, 0, 4)[expected]) < 0.5, (n, gap)
        assert flags[n] == expected, (n, gap, flags[n])
        kinds[expected] += 1
    assert flags[0] == 0
    assert kinds[1] >= 1 and kinds[2] >= 1, kinds


def test_tag_count():
    channel = Channel(seed=5, noise=0.5, phase=0.1, timing=0.3, frame=322)
    model = crx.CrxModel(2)
    model.tag_log = []
    commands = [0] * 8
    for _ in range(6):
        model.step(0, 0, 0, 0)
    lanes = []
    valid = 0
    for n in range(2500):
        model.step(1, 1, *channel.cycle(commands))
        commands.append(model.act_cmd)
        valid += model.sym_valid
        if model.sym_mark:
            lanes.append((model.sym_mark_lane, valid))
    tags = [gen_cases.tag_fields(t) for t in model.tag_log]
    assert len(tags) == len(lanes)
    for (lane, symbols), tag in zip(lanes, tags):
        assert tag["count"] == 4 * (symbols - 1) + lane
    late = tags[-6:]
    assert all(b["count"] - a["count"] == 322 for a, b in zip(late, late[1:]))


def test_latency():
    for order, edges in ((1, 10), (2, 10), (3, 10)):
        case = gen_cases.case_latency(order)
        assert case.files["latency.txt"] == "%d\n" % edges


def test_registers():
    model = crx.CrxModel(2)
    model.step(0, 0, 0, 0)
    assert model.apb_read(crx.ID) == (0, 1)
    model.step(1, 0, 0, 0)
    model.step(1, 0, 0, 0)
    for addr, value in gen_cases.DEFAULT_READS:
        assert model.apb_read(addr) == (value, 0)
    assert model.apb_read(crx.TAG_DATA0) == (0, 1)
    assert model.apb_write(crx.STATUS, 1) == 1
    assert model.apb_read(0x03C) == (0, 1)
    assert model.apb_write(crx.CAR_LIM_LO, 0xFFFFFFFF) == 0
    assert model.apb_read(crx.CAR_LIM_LO) == (0xFFFFFFF, 0)


def test_windup_recovery():
    model = crx.CrxModel(2)
    model.debug = []
    for _ in range(6):
        model.step(0, 0, 0, 0)
    for _ in range(12):
        model.step(1, 0, 0, 0)
    assert model.apb_write(crx.CAR_GAIN, 0x402) == 0

    # I positive, Q one sign per stretch: d is +496, then -512, then +496 again
    level = gen_cases.word([31] * 8)
    for samples, cycles in (([31] * 8, 17300), ([-32] * 8, 33300), ([31] * 8, 400)):
        for _ in range(cycles):
            model.step(1, 1, level, gen_cases.word(samples))

    # The first command with a reversed error must be off the limit, and later ones move
    # with the error until the other end of the range.
    pinned = [0, 0]
    turns = 0
    cycles = [(c.d, c.cmd) for c in model.debug]
    for (error, command), (next_error, next_command) in zip(cycles, cycles[1:]):
        if command == 32767 and error > 0:
            pinned[0] += 1
        if command == -32768 and error < 0:
            pinned[1] += 1
        if command == 32767 and error > 0 > next_error:
            assert next_command < 32767, (error, next_error, next_command)
            turns += 1
        elif command == -32768 and error < 0 < next_error:
            assert next_command > -32768, (error, next_error, next_command)
            turns += 1
        elif error < 0 and next_error < 0 and command > -32768:
            assert next_command < command, (command, next_command)
        elif error > 0 and next_error > 0 and command < 32767:
            assert next_command > command, (command, next_command)
    assert turns == 2 and min(pinned) >= 100, (turns, pinned)


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except Exception as error:
                failed += 1
                print("FAIL", name, type(error).__name__, error)
    sys.exit(1 if failed else 0)
