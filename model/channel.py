"""BPSK test signal through the optical Costas loop, at two samples per symbol."""

import math
import random

from crx_model import MARKER

TABLE_STEPS = 256


def raised_cosine(x, rolloff):
    if x == 0.0:
        return 1.0
    edge = 1.0 / (2.0 * rolloff)
    if abs(abs(x) - edge) < 1e-9:
        return math.pi / 4.0 * math.sin(math.pi * edge) / (math.pi * edge)
    sinc = math.sin(math.pi * x) / (math.pi * x)
    return sinc * math.cos(math.pi * rolloff * x) / (1.0 - (2.0 * rolloff * x) ** 2)


def marker_bits(inverted=False, flips=()):
    bits = [(MARKER >> (63 - n)) & 1 for n in range(64)]
    for n in flips:
        bits[n] ^= 1
    if inverted:
        bits = [b ^ 1 for b in bits]
    return bits


class Channel:
    """Seeded source of smp_i and smp_q words.

    Time runs in samples and advances only on valid cycles. The local
    oscillator follows act_cmd with `laser_delay` clk cycles of delay and
    `laser_gain` radians per cycle per command step.
    """

    def __init__(self, seed, amplitude=20.0, noise=1.0, ppm=0.0, timing=0.5,
                 jitter=0.0, phase=0.4, frequency=0.0, phase_noise=0.0,
                 laser_gain=0.0015, laser_delay=3, rolloff=0.35, span=6,
                 frame=320, preamble=40):
        self.data_rng = random.Random(seed * 4 + 1)
        self.noise_rng = random.Random(seed * 4 + 2)
        self.jitter_rng = random.Random(seed * 4 + 3)
        self.amplitude = amplitude
        self.noise = noise
        self.ppm = ppm
        self.timing = timing
        self.jitter = jitter
        self.jitter_state = 0.0
        self.phase = phase
        self.frequency = frequency
        self.phase_noise = phase_noise
        self.laser_gain = laser_gain
        self.laser_delay = laser_delay
        self.span = span
        self.frame = frame
        self.frame_hook = None
        self.table = [raised_cosine(n / TABLE_STEPS, rolloff)
                      for n in range(span * TABLE_STEPS + 2)]

        self.sample = 0
        self.symbols = []
        self.next_time = 0.0
        self.pending = [self.data_rng.getrandbits(1) for _ in range(preamble)]
        self.pending.reverse()
        self.frames = 0

    # symbol source
    def random_bits(self, count):
        return [self.data_rng.getrandbits(1) for _ in range(count)]

    def _next_bit(self):
        if not self.pending:
            if self.frame_hook is not None:
                bits = self.frame_hook(self.frames)
            else:
                bits = marker_bits() + self.random_bits(self.frame - 64)
            self.pending = list(reversed(bits))
            self.frames += 1
        return self.pending.pop()

    def _extend(self, until):
        while self.next_time <= until:
            if self.jitter:
                kick = self.jitter * 0.2 * self.jitter_rng.gauss(0.0, 1.0)
                self.jitter_state = 0.98 * self.jitter_state + kick
            bit = self._next_bit()
            t = self.next_time + self.timing + self.jitter_state
            self.symbols.append((t, -1.0 if bit else 1.0))
            self.next_time += 2.0 * (1.0 + self.ppm * 1e-6)

    def _baseband(self, n):
        reach = 2.0 * self.span
        self._extend(n + reach + 4.0)
        while self.symbols and self.symbols[0][0] < n - reach - 4.0:
            self.symbols.pop(0)
        total = 0.0
        table = self.table
        limit = len(table) - 1
        for t, a in self.symbols:
            x = abs(n - t) * (TABLE_STEPS / 2.0)
            k = int(x + 0.5)
            if k < limit:
                total += a * table[k]
        return total * self.amplitude

    # one valid cycle of eight samples per arm
    def cycle(self, commands):
        delayed = commands[-self.laser_delay] if len(commands) >= self.laser_delay else 0
        rate = (self.frequency - self.laser_gain * delayed) / 8.0
        word_i = 0
        word_q = 0
        for n in range(8):
            r = self._baseband(self.sample)
            self.sample += 1
            if self.phase_noise:
                self.phase += self.noise_rng.gauss(0.0, self.phase_noise)
            self.phase = math.fmod(self.phase + rate, 2.0 * math.pi)
            vi = r * math.cos(self.phase) + self.noise * self.noise_rng.gauss(0.0, 1.0)
            vq = r * math.sin(self.phase) + self.noise * self.noise_rng.gauss(0.0, 1.0)
            word_i |= (quantize(vi) & 63) << (6 * n)
            word_q |= (quantize(vq) & 63) << (6 * n)
        return word_i, word_q


def quantize(value):
    q = math.floor(value + 0.5)
    return 31 if q > 31 else -32 if q < -32 else q
