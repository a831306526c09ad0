"""Dryas-CRX reference model, bit-exact and cycle-accurate at the ports."""

from collections import Counter

MARKER = 0x034776C7272895B0
MASK64 = (1 << 64) - 1
MASK67 = (1 << 67) - 1
MASK48 = (1 << 48) - 1

ID_VALUE = 0x43525831

# register offsets
ID = 0x000
CTRL = 0x004
STATUS = 0x008
CAR_GAIN = 0x010
CAR_LIM_HI = 0x014
CAR_LIM_LO = 0x018
CAR_INTEG = 0x01C
TIM_GAIN = 0x020
TIM_INTEG = 0x024
TIM_PHASE = 0x028
TIM_SLIPS = 0x02C
MARK_THRESH = 0x030
MARK_COUNT = 0x034
TAG_DROPPED = 0x038
TAG_DATA0 = 0x040
TAG_DATA1 = 0x044
SNAP_INDEX = 0x050
SNAP_DATA0 = 0x054
SNAP_DATA1 = 0x058
SNAP_DATA2 = 0x05C
TRACE_CTRL = 0x060
TRACE_INDEX = 0x064
TRACE_DATA0 = 0x068
TRACE_DATA1 = 0x06C

READ_ONLY = {ID, STATUS, CAR_INTEG, TIM_INTEG, TIM_PHASE, TIM_SLIPS, MARK_COUNT,
             TAG_DROPPED, TAG_DATA0, TAG_DATA1, SNAP_DATA0, SNAP_DATA1, SNAP_DATA2,
             TRACE_DATA0, TRACE_DATA1}
WRITABLE = {CTRL, CAR_GAIN, CAR_LIM_HI, CAR_LIM_LO, TIM_GAIN, MARK_THRESH, SNAP_INDEX,
            TRACE_CTRL, TRACE_INDEX}
MAPPED = READ_ONLY | WRITABLE

DEFAULTS = {
    CAR_GAIN: 0x208,
    CAR_LIM_HI: 0x7FFFFFF,
    CAR_LIM_LO: 0x8000000,
    TIM_GAIN: 0x50C,
    MARK_THRESH: 8,
    SNAP_INDEX: 0,
    TRACE_CTRL: 0,
    TRACE_INDEX: 0,
}
FIELD_MASK = {
    CAR_GAIN: 0xF0F,
    CAR_LIM_HI: 0xFFFFFFF,
    CAR_LIM_LO: 0xFFFFFFF,
    TIM_GAIN: 0xF0F,
    MARK_THRESH: 0x1F,
    SNAP_INDEX: 0xFF,
    TRACE_CTRL: 0xFF,
    TRACE_INDEX: 0xFF,
}


class ModelError(Exception):
    pass


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_samples(word):
    return [signed(word >> (6 * n), 6) for n in range(8)]


# interpolators, window position m maps to list index m + 6

def interp1(x, m, mu):
    x0 = x[m + 6]
    a = x0 * 256 + (x[m + 7] - x0) * mu
    y = (a + 32) >> 6
    return 127 if y > 127 else -128 if y < -128 else y


def interp2(x, m, mu):
    xm1 = x[m + 5]
    x0 = x[m + 6]
    x1 = x[m + 7]
    x2 = x[m + 8]
    c1 = -x2 + 3 * x1 - x0 - xm1
    c2 = x2 - x1 - x0 + xm1
    t = c1 * 256 + c2 * mu
    a = x0 * 131072 + t * mu
    y = (a + 16384) >> 15
    return 127 if y > 127 else -128 if y < -128 else y


def interp3(x, m, mu):
    xm1 = x[m + 5]
    x0 = x[m + 6]
    x1 = x[m + 7]
    x2 = x[m + 8]
    c1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    c2 = 3 * xm1 - 6 * x0 + 3 * x1
    c3 = -xm1 + 3 * x0 - 3 * x1 + x2
    u = c3 * mu + c2 * 256
    w = u * mu + c1 * 65536
    z = w * mu
    y = 4 * x0 + ((z * 21845 + (1 << 38)) >> 39)
    return 127 if y > 127 else -128 if y < -128 else y


INTERPOLATORS = {1: interp1, 2: interp2, 3: interp3}


class Cycle:
    """One valid cycle on its way down the pipeline."""
    __slots__ = ("smp_i", "smp_q", "phase", "base", "mu", "on_i", "on_q", "mid_i",
                 "e", "d", "ep", "ei", "vp", "soft", "data", "mark", "mark_lane",
                 "mark_inv", "mark_dist", "extra_hits", "timing_integ", "carrier_integ",
                 "step", "cmd", "count", "slip")

    def __init__(self, smp_i, smp_q):
        self.smp_i = smp_i
        self.smp_q = smp_q


class CrxModel:
    def __init__(self, order=2):
        if order not in INTERPOLATORS:
            raise ModelError("INTERP_ORDER must be 1, 2 or 3")
        self.order = order
        self.interp = INTERPOLATORS[order]
        self.extra = 1 if order == 3 else 0
        self.stages = 10 + self.extra
        self.snap_mem = [None] * 256
        self.trace_mem = [None] * 256
        self.tag_mem = [None] * 256
        self.debug = None
        self.cover = Counter()
        self.tag_log = None
        self.edge = -1
        self.sync = [0, 0]
        self.reset()

    # reset of the clk domain, memories kept
    def reset(self):
        self.pipe = [None] * (self.stages + 1)
        self.regs = dict(DEFAULTS)
        self.hist_i = [0] * 6
        self.hist_q = [0] * 6
        self.phase = 0x20000
        self.phase_slip = 0
        self.step_reg = 0
        self.timing_integ = 0
        self.carrier_integ = 0
        self.sat_hi = 0
        self.sat_lo = 0
        self.last_h = 1
        self.decisions = 0
        self.polarity = 0
        self.count = 0
        self.slips_repeat = 0
        self.slips_drop = 0
        self.markers = 0
        self.extra_hits = 0
        self.tags_dropped = 0
        self.tag_rd = 0
        self.tag_wr = 0
        self.tag_level = 0
        self.tag_high = 0
        self.snap_capturing = 0
        self.snap_frozen = 0
        self.snap_wr = 0
        self.trace_armed = 0
        self.trace_frozen = 0
        self.trace_wr = 0
        self.trace_skip = 0
        self.act_cmd = 0
        self.sym_valid = 0
        self.sym_data = 0
        self.sym_mark = 0
        self.sym_mark_lane = 0
        self.sym_mark_inv = 0
        self.sym_slip = 0

    @property
    def in_reset(self):
        return not self.sync[1]

    def outputs(self):
        return (self.sym_slip << 45 | (self.act_cmd & 0xFFFF) << 29 | self.sym_mark_inv << 28 | self.sym_mark_lane << 26
                | self.sym_mark << 25 | self.sym_valid << 24 | self.sym_data)

    # one clk rising edge, inputs as driven before it
    def step(self, rst_n, smp_valid, smp_i, smp_q):
        self.edge += 1
        if not rst_n:
            self.sync = [0, 0]
            self.reset()
            return self.outputs()
        if not self.sync[1]:
            self.sync = [1, self.sync[0]]
            return self.outputs()

        # Every cycle moves one stage on, and the stages are then evaluated from the
        # output end back, so that the carrier update and stage 2 read the saturation
        # flags and the NCO step as they were before this edge. The carrier's stages
        # keep their numbers at order 3, where it has no product stage.
        pipe = self.pipe
        top = self.stages
        x = self.extra
        step_old = self.step_reg
        sat_hi_old = self.sat_hi
        sat_lo_old = self.sat_lo
        for s in range(top, 1, -1):
            pipe[s] = pipe[s - 1]

        # stage 10: tag write
        cyc = pipe[top]
        if cyc is not None and cyc.mark:
            self._tag_write(cyc)

        # stage 9: symbol outputs and carrier command
        cyc = pipe[top - 1]
        if cyc is not None:
            self._stage_symbols(cyc)
        else:
            self.sym_valid = 0
            self.sym_mark = 0
            self.sym_slip = 0
        cyc = pipe[9]
        if cyc is not None:
            self._carrier_command(cyc)

        # stage 8: NCO step and carrier loop-filter update
        cyc = pipe[8 + x]
        if cyc is not None:
            self._timing_step(cyc)
        cyc = pipe[8]
        if cyc is not None:
            self._carrier_update(cyc, sat_hi_old, sat_lo_old)

        # stage 7: timing integrator and carrier error
        cyc = pipe[7 + x]
        if cyc is not None:
            self._timing_integrator(cyc)
        cyc = pipe[7]
        if cyc is not None:
            self._carrier_error(cyc)

        # stage 6: timing error, soft symbols, correlator
        cyc = pipe[6 + x]
        if cyc is not None:
            self._stage_detect(cyc)

        # stage 2: interpolants from the window
        cyc = pipe[2]
        if cyc is not None:
            self._stage_interp(cyc, step_old)

        # stage 1: port registers and snapshot
        if smp_valid:
            cyc = Cycle(smp_i & MASK48, smp_q & MASK48)
            pipe[1] = cyc
            if self.snap_capturing:
                self.snap_mem[self.snap_wr] = cyc.smp_i | cyc.smp_q << 48
                self.snap_wr += 1
                if self.snap_wr == 256:
                    self.snap_capturing = 0
                    self.snap_frozen = 1
        else:
            pipe[1] = None
        return self.outputs()

    def _stage_interp(self, cyc, step):
        phase = self.phase
        base = (phase >> 16) - 4
        mu = (phase >> 8) & 255
        new_i = unpack_samples(cyc.smp_i)
        new_q = unpack_samples(cyc.smp_q)
        win_i = self.hist_i + new_i
        win_q = self.hist_q + new_q
        self.hist_i = new_i[2:]
        self.hist_q = new_q[2:]

        low = base - 2 if self.order > 1 else base - 1
        high = base + 8 if self.order > 1 else base + 7
        if low < -6 or high > 7:
            raise ModelError("tap index outside the window at edge %d" % self.edge)

        f = self.interp
        cyc.phase = phase
        cyc.slip = self.phase_slip
        cyc.base = base
        cyc.mu = mu
        cyc.on_i = [f(win_i, base + 2 * k, mu) for k in range(4)]
        cyc.on_q = [f(win_q, base + 2 * k, mu) for k in range(4)]
        cyc.mid_i = [f(win_i, base + 2 * k - 1, mu) for k in range(4)]

        # NCO update with slips
        # The slip shows in the next valid cycle, the first one to use the new phase.
        nxt = phase + step
        self.phase_slip = 0
        if nxt >= 1 << 18:
            nxt -= 1 << 17
            self.phase_slip = 1
            self.slips_repeat = (self.slips_repeat + 1) & 0xFFFF
            self.cover["slip_repeat"] += 1
        if nxt < 0:
            nxt += 1 << 17
            self.phase_slip = 2
            self.slips_drop = (self.slips_drop + 1) & 0xFFFF
            self.cover["slip_drop"] += 1
        self.phase = nxt

    def _stage_detect(self, cyc):
        on_i = cyc.on_i
        on_q = cyc.on_q
        mid_i = cyc.mid_i
        regs = self.regs

        # timing error
        prev = self.last_h
        e = 0
        for k in range(4):
            h = 1 if on_i[k] >= 0 else -1
            if h != prev:
                e += mid_i[k] if prev > h else -mid_i[k]
            prev = h
        self.last_h = prev
        cyc.e = e

        # soft symbols
        soft = []
        for k in range(4):
            s = (on_i[k] + 2) >> 2
            soft.append(31 if s > 31 else -32 if s < -32 else s)
        cyc.soft = soft
        if 127 in on_i or -128 in on_i or 127 in on_q or -128 in on_q or 127 in mid_i or -128 in mid_i:
            self.cover["interp_limit"] += 1
        if 31 in soft and max(on_i) > 125:
            self.cover["soft_sat"] += 1

        # correlator
        hist = self.decisions
        for k in range(4):
            hist = (hist << 1) | (1 if on_i[k] < 0 else 0)
        hist &= MASK67
        self.decisions = hist
        thr = regs[MARK_THRESH]
        best = None
        hits = 0
        for a in range(4):
            dist = ((hist >> (3 - a)) & MASK64 ^ MARKER).bit_count()
            if dist <= thr:
                hit = (dist, a, 0)
            elif 64 - dist <= thr:
                hit = (64 - dist, a, 1)
            else:
                continue
            hits += 1
            if best is None or hit[0] < best[0]:
                best = hit

        # polarity and data
        old = self.polarity
        if best is not None:
            cyc.mark = 1
            cyc.mark_dist, cyc.mark_lane, cyc.mark_inv = best
            cyc.extra_hits = hits - 1
            new = best[2]
            lane = best[1]
            pols = [new if j > lane else old for j in range(4)]
            self.polarity = new
        else:
            cyc.mark = 0
            pols = [old] * 4
        cyc.data = [(31 if soft[j] == -32 else -soft[j]) if pols[j] else soft[j] for j in range(4)]
        if old and -32 in soft:
            self.cover["data_sat"] += 1

    def _timing_integrator(self, cyc):
        gain = self.regs[TIM_GAIN]
        e = cyc.e
        total = self.timing_integ + (e << ((gain >> 8) & 15))
        self.timing_integ = sat(total, 24)
        if total != self.timing_integ:
            self.cover["timing_integ_sat"] += 1
        cyc.vp = e << (gain & 15)
        cyc.timing_integ = self.timing_integ

    def _timing_step(self, cyc):
        total = (cyc.timing_integ + cyc.vp) >> 8
        self.step_reg = sat(total, 18)
        if total != self.step_reg:
            self.cover["step_sat"] += 1
        cyc.step = self.step_reg

    def _carrier_error(self, cyc):
        d = 0
        for k in range(4):
            d += cyc.on_q[k] if cyc.on_i[k] >= 0 else -cyc.on_q[k]
        cyc.d = d
        gain = self.regs[CAR_GAIN]
        cyc.ep = d << (gain & 15)
        cyc.ei = d << ((gain >> 8) & 15)

    def _carrier_update(self, cyc, sat_hi, sat_lo):
        regs = self.regs
        ei = cyc.ei
        hold = (sat_hi and ei > 0) or (sat_lo and ei < 0)
        if not hold:
            lim_hi = signed(regs[CAR_LIM_HI], 28)
            lim_lo = signed(regs[CAR_LIM_LO], 28)
            s = self.carrier_integ + ei
            if s > lim_hi:
                self.carrier_integ = lim_hi
                self.cover["clamp_hi"] += 1
            elif s < lim_lo:
                self.carrier_integ = lim_lo
                self.cover["clamp_lo"] += 1
            else:
                self.carrier_integ = s
        else:
            self.cover["hold_hi" if sat_hi else "hold_lo"] += 1
        cyc.carrier_integ = self.carrier_integ

    def _carrier_command(self, cyc):
        u = (cyc.carrier_integ + cyc.ep) >> 12
        self.sat_hi = 1 if u > 32767 else 0
        self.sat_lo = 1 if u < -32768 else 0
        if self.sat_hi or self.sat_lo:
            self.cover["cmd_sat_hi" if self.sat_hi else "cmd_sat_lo"] += 1
        self.act_cmd = sat(u, 16)
        cyc.cmd = self.act_cmd

        if self.trace_armed:
            if self.trace_skip == 0:
                self.trace_mem[self.trace_wr] = trace_word(cyc)
                self.trace_wr += 1
                if self.trace_wr == 256:
                    self.trace_armed = 0
                    self.trace_frozen = 1
            self.trace_skip = 0 if self.trace_skip >= self.regs[TRACE_CTRL] else self.trace_skip + 1

        if self.debug is not None:
            self.debug.append(cyc)

    def _stage_symbols(self, cyc):
        cyc.count = self.count
        self.count = (self.count + 4) & MASK48
        self.sym_valid = 1
        self.sym_slip = cyc.slip
        self.sym_data = sum((cyc.data[j] & 63) << (6 * j) for j in range(4))
        if cyc.mark:
            self.sym_mark = 1
            self.sym_mark_lane = cyc.mark_lane
            self.sym_mark_inv = cyc.mark_inv
            self.markers = (self.markers + 1) & 0xFFFF
            self.cover["marker_lane%d_%s" % (cyc.mark_lane, "inv" if cyc.mark_inv else "norm")] += 1
            self.cover["extra_hits"] += cyc.extra_hits
            self.extra_hits = (self.extra_hits + cyc.extra_hits) & 0xFFFF
        else:
            self.sym_mark = 0

    def _tag_write(self, cyc):
        if self.tag_level == 256:
            self.tags_dropped = (self.tags_dropped + 1) & 0xFFFF
            self.cover["tag_dropped"] += 1
            return
        self.tag_mem[self.tag_wr] = tag_word(cyc)
        if self.tag_log is not None:
            self.tag_log.append(self.tag_mem[self.tag_wr])
        self.tag_wr = (self.tag_wr + 1) & 255
        self.tag_level += 1

    # APB, applied between two clk edges
    def status(self):
        return (self.snap_capturing | self.snap_frozen << 1 | self.trace_armed << 2
                | self.trace_frozen << 3 | (self.tag_level == 0) << 4
                | (self.tag_level == 256) << 5 | self.tag_level << 8)

    def pipeline_empty(self):
        return all(c is None for c in self.pipe[1:])

    def apb_write(self, addr, data):
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if self.in_reset or addr not in WRITABLE:
            return 1
        if addr == CTRL:
            if data & 1 and not self.snap_capturing:
                self.snap_capturing = 1
                self.snap_frozen = 0
                self.snap_wr = 0
            if data & 2 and not self.trace_armed:
                self.trace_armed = 1
                self.trace_frozen = 0
                self.trace_wr = 0
                self.trace_skip = 0
        else:
            self.regs[addr] = data & FIELD_MASK[addr]
        return 0

    def apb_read(self, addr):
        """Returns (data, pslverr)."""
        addr &= 0xFFC
        if self.in_reset or addr not in MAPPED:
            return 0, 1
        if addr in DEFAULTS:
            return self.regs[addr], 0
        if addr == ID:
            return ID_VALUE, 0
        if addr == CTRL:
            return 0, 0
        if addr == STATUS:
            return self.status(), 0
        if addr == CAR_INTEG:
            return self.carrier_integ & 0xFFFFFFFF, 0
        if addr == TIM_INTEG:
            return self.timing_integ & 0xFFFFFFFF, 0
        if addr == TIM_PHASE:
            return self.phase, 0
        if addr == TIM_SLIPS:
            return self.slips_repeat | self.slips_drop << 16, 0
        if addr == MARK_COUNT:
            return self.markers | self.extra_hits << 16, 0
        if addr == TAG_DROPPED:
            return self.tags_dropped, 0
        if addr == TAG_DATA0:
            if self.tag_level == 0:
                return 0, 1
            tag = self.tag_mem[self.tag_rd]
            self.tag_rd = (self.tag_rd + 1) & 255
            self.tag_level -= 1
            self.tag_high = tag >> 32
            return tag & 0xFFFFFFFF, 0
        if addr == TAG_DATA1:
            return self.tag_high, 0
        if addr in (SNAP_DATA0, SNAP_DATA1, SNAP_DATA2):
            if self.snap_capturing:
                return 0, 1
            index = self.regs[SNAP_INDEX]
            entry = self.snap_mem[index]
            if entry is None:
                raise ModelError("snapshot entry %d read before it was written" % index)
            word = (addr - SNAP_DATA0) // 4
            if addr == SNAP_DATA2:
                self.regs[SNAP_INDEX] = (index + 1) & 255
            return (entry >> (32 * word)) & 0xFFFFFFFF, 0
        if addr in (TRACE_DATA0, TRACE_DATA1):
            if self.trace_armed:
                return 0, 1
            index = self.regs[TRACE_INDEX]
            entry = self.trace_mem[index]
            if entry is None:
                raise ModelError("trace entry %d read before it was written" % index)
            if addr == TRACE_DATA1:
                self.regs[TRACE_INDEX] = (index + 1) & 255
                return entry >> 32, 0
            return entry & 0xFFFFFFFF, 0
        raise ModelError("no read rule for 0x%03X" % addr)


def trace_word(cyc):
    return ((cyc.d & 0x7FF) << 53 | (cyc.e & 0x7FF) << 42
            | ((cyc.carrier_integ >> 14) & 0x3FFF) << 28
            | ((cyc.timing_integ >> 12) & 0xFFF) << 16 | (cyc.cmd & 0xFFFF))


def tag_word(cyc):
    count = (cyc.count + cyc.mark_lane) & MASK48
    return count << 16 | (cyc.phase >> 10) << 8 | cyc.mark_inv << 7 | cyc.mark_dist
