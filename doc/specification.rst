Dryas-CRX specification
=======================

Dryas-CRX is the receive DSP of one channel of the laser terminal modem. It takes eight I and
eight Q samples per cycle from the ADC deserializer, recovers symbol timing with interpolators,
steers the local-oscillator laser through a 16-bit actuator command, finds the attached sync
marker and hands four soft symbols per cycle to the LDPC decoder. The optical Costas loop closes
outside the block, through the laser. The block is one flat hard macro in IHP SG13G2 with four
kit SRAMs, clocked at 135 MHz (the ADC sample clock divided by eight).

This document fixes the arithmetic and the cycle timing of every port to the bit. The RTL must
match the reference model cycle by cycle at every output port. Ports and registers are listed in
the Dryas-CRX interface specification.

Clocks, resets and modes
------------------------

=========  ================  ==============  ==========  ==============================================
clock      function mode     shift mode      domain of   notes
=========  ================  ==============  ==========  ==============================================
``clk``    7.407 ns          40 ns           everything  sample, symbol and actuator ports, all SRAMs
``pclk``   20 ns             40 ns           APB side    asynchronous to ``clk``
=========  ================  ==============  ==========  ==============================================

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` half of the APB bridge. Both
assert asynchronously and are released through a two-stage synchronizer of their own domain.
The synchronizer's two flip-flops are cleared by the reset pin and load 1 on every edge, so the
internal reset stays asserted until the second rising edge after the pin rises. The first edge
at which the logic updates again is the third. In ``scan_mode`` every reset synchronizer output
follows its reset pin directly, so both pins must be held high while the chains shift.

Neither reset is applied asynchronously to logic of the other clock. Each sets a flag in its
own domain, which the other half of the APB bridge samples through two flip-flops and uses as a
synchronous clear. The flag stays set until the other side has seen it, so a reset pulse of any
width reaches the other side (section Resets of the interface specification gives the cycle
counts).

A ``clk`` reset returns every ``clk``-domain register to its reset value. That is zero unless a
value is given below or in the register map. Configuration returns to its defaults and counters
to zero. SRAM contents are kept. The APB bridge's holding registers (address, direction, write
data, read data) and the write address and data registers of the snapshot and trace SRAMs have
no reset at all, so a reset that reaches their neighbours first cannot change what they hold. What each reset does to the bridge is described in the
interface specification, section Resets.

Pipeline
--------

Data moves through the stages below, one stage per ``clk`` edge. Every stage carries a valid
bit, and a stage's registers load only when the data entering it is valid. A cycle with
``smp_valid`` low therefore travels through the block as a bubble, and every register that holds
loop state (window history, NCO, integrators, counters, marker history) advances only when a
valid cycle passes its own stage. Valid bits themselves load on every edge.

=====  =========================================================  ==========================
stage  contents at the end of the stage                           unit
=====  =========================================================  ==========================
1      port registers (16 samples and valid)                      ``crx_sample_in``
2      twelve interpolators' taps and fractional intervals        ``crx_interp_bank``
3      Farrow coefficients                                        ``crx_interp``
4      first multiply-add                                         ``crx_interp``
5      interpolants, rounded and saturated to 8 bits              ``crx_interp``
6      timing error, carrier lane products, soft symbols,         ``crx_timing``,
       marker history                                             ``crx_carrier``, ...
7      carrier error and shifted errors, timing integrator        ``crx_carrier``,
                                                                  ``crx_timing``
8      carrier integrator (loop-filter update), NCO step          ``crx_carrier``,
                                                                  ``crx_timing``
9      ``act_cmd``, ``sym_*`` output registers                    ``crx_carrier``,
                                                                  ``crx_symbols``
10     tag FIFO write                                             ``crx_tag_fifo``
=====  =========================================================  ==========================

With ``INTERP_ORDER`` = 3 one more multiply-add stage follows stage 4, and every later stage
moves one edge later, except in the carrier loop. At order 3 the carrier has no stage of lane
products and sums the interpolants directly, so its stages 7 to 9 load at the same edges as at
orders 1 and 2 and the latency stays within its limit. In the rest of this document stage
numbers are those of orders 1 and 2.

The pipeline never stalls. Stage ``s`` of a cycle whose samples were captured at edge ``t`` is
loaded at edge ``t + s - 1``, whatever bubbles surround it. The valid bit of stage 1 is
``smp_valid`` registered.

Sample window
-------------

Each arm (I and Q) keeps a window of fourteen 6-bit two's-complement samples, indexed -6 to 7.
Positions 0 to 7 are the eight samples in the port registers (sample 0 is ``smp_i[5:0]`` and
earliest in time). Positions -6 to -1 are samples 2 to 7 of the previous valid cycle. The
history loads when a valid cycle moves from stage 1 to stage 2. After reset the history is zero.

NCO and interpolation controller
--------------------------------

The NCO phase ``P`` is an 18-bit unsigned register, reset value ``0x20000``. Its top two bits
give the basepoint ``b = P[17:16] - 4`` (from -4 to -1) and the next eight bits the fractional
interval ``mu = P[15:8]`` (``mu / 256`` of a sample). Bits 7:0 are extra fraction for the
accumulation.

When a valid cycle moves from stage 1 to stage 2, its interpolants use the ``P`` held at that
moment, and ``P`` is updated with the NCO step ``v`` (stage 8, see Timing recovery)::

    x = P + v                          (signed)
    if x >= 2**18:  x = x - 2**17      slip, symbol repeated
    if x < 0:       x = x + 2**17      slip, symbol dropped
    P = x

A slip moves lane 0 by one symbol (two samples), which leaves the phase one symbol from either
edge of its range, so the next slip needs another symbol of drift. The block therefore always
gives four symbols per valid cycle. Each kind of slip is counted in ``TIM_SLIPS``. All four lanes
use the same basepoint and fractional interval. At 300 ppm the phase moves 0.0024 samples in a
cycle, well under one step of ``mu``.

A slip takes effect in the next valid cycle, the first whose interpolants use the corrected
``P``. The window moves by eight samples per valid cycle, so lane 3 of one valid cycle and lane 0
of the next lie ``2 + (P' - P) / 2**16`` samples apart, where ``P`` is the phase of the first
cycle and ``P'`` that of the second. Without a slip that is one symbol, give or take the step.
A repeat slip takes two samples off, so lane 0 lands on the symbol that lane 3 of the previous
valid cycle already gave. A drop adds two samples, so one symbol is skipped ahead of lane 0.
For example, ``P = 0x3FF00`` (``b = -1``, ``mu = 255``) and ``v = 0x200`` give
``x = 0x40100``, which is corrected to ``P' = 0x20100`` (``b = -2``, ``mu = 1``). Lane 3 of the
cycle lies at window position ``5 + 255/256``, which is ``-2 - 1/256`` in the next cycle's
window, and lane 0 of the next cycle lies at ``-2 + 1/256``. Both strobes fall on the same symbol.

The next valid cycle therefore carries the slip as a flag, bit 0 for a repeat and bit 1 for a
drop, down the pipeline with its valid bit. The flag appears on ``sym_slip`` together with that
cycle's symbols at stage 9. A slip made by the last valid cycle before a ``clk`` reset is lost
with the reset.

Interpolators
-------------

Twelve interpolants are formed per valid cycle: on-time I and on-time Q of lanes 0 to 3, and the
midpoint I of lanes 0 to 3. Lane ``k``'s on-time interpolant has the base index
``m = b + 2k``, and its midpoint interpolant ``m = b + 2k - 1``, both with the same ``mu``. An
interpolant reads the taps ``x[m-1]``, ``x[m]``, ``x[m+1]`` and ``x[m+2]`` of its arm's window
(order 1 reads only ``x[m]`` and ``x[m+1]``). With ``b`` from -4 to -1 every tap lies in the
window.

The interpolant ``y`` is an estimate of the signal at window position ``m + mu/256``. All
arithmetic is exact integer arithmetic, ``>>>`` is an arithmetic shift (floor), and ``sat8``
clamps to -128..127. The output is ``4y`` rounded half up, so one output step is a quarter of an
input step.

Order 1, linear::

    A  = x[m]*256 + (x[m+1] - x[m])*mu                    # = 256*y
    y8 = sat8((A + 32) >>> 6)

Order 2, piecewise parabolic Farrow structure with alpha = 1/2 (the default)::

    c1 = -x[m+2] + 3*x[m+1] - x[m] - x[m-1]               # stage 3, 9 bits
    c2 =  x[m+2] -   x[m+1] - x[m] + x[m-1]               # stage 3, 8 bits
    t  = c1*256 + c2*mu                                   # stage 4, 18 bits
    A  = x[m]*2**17 + t*mu                                # = 2**17*y
    y8 = sat8((A + 2**14) >>> 15)                         # stage 5

Order 3, cubic Lagrange, one stage longer::

    c1 = -2*x[m-1] - 3*x[m] + 6*x[m+1] - x[m+2]           # stage 3
    c2 =  3*x[m-1] - 6*x[m] + 3*x[m+1]
    c3 =   -x[m-1] + 3*x[m] - 3*x[m+1] + x[m+2]
    u  = c3*mu + c2*256                                   # stage 4
    w  = u*mu + c1*65536                                  # stage 4b
    z  = w*mu                                             # = 6*2**24*(y - x[m])
    r  = (z + 3*2**22) >>> 23                             # stage 5
    y8 = sat8(4*x[m] + ((r*683 + 256) >>> 11))

Because ``4y = 4*x[m] + z/(3*2**23)``, ``4y`` rounded half up is ``4*x[m]`` plus ``r/3`` rounded
down. With 6-bit taps and ``mu`` from 0 to 255, ``z`` lies between -6329304765 and 6329304765, so
``r`` lies between -754 and 756. Over that range the product with 683 (``2**11 / 3`` rounded up)
and the offset 256 give ``r/3`` rounded down exactly. Revisions 0 and 1 compute
``y8 = sat8(4*x[m] + ((z*21845 + 2**38) >>> 39))`` in place of the last two lines, which is one
step off in about one interpolant in 800.

In the following, ``on_i[k]``, ``on_q[k]`` and ``mid_i[k]`` are the stage-5 interpolants of lane
``k``, and ``sgn(x)`` is +1 for ``x >= 0`` and -1 otherwise.

Timing recovery
---------------

The zero-crossing detector compares the midpoint between two symbols with the change of their
decisions. The decision of the symbol before lane 0 is lane 3's of the previous valid cycle,
kept in a register that loads when a valid cycle moves from stage 5 to stage 6 (reset: +1)::

    h[-1] = sgn(on_i[3] of the previous valid cycle)
    h[k]  = sgn(on_i[k])
    e     = sum over k of mid_i[k] * (h[k-1] - h[k]) / 2       # stage 6, -512..512, 11 bits

The error is negative when the strobes are late. The proportional-integral filter and the NCO
step follow, with ``kp_t`` and ``ki_t`` from ``TIM_GAIN`` (shifts of 0 to 15)::

    stage 7:  T  = sat24(T + (e << ki_t))        timing integrator, 24 bits signed, reset 0
              vp = e << kp_t
    stage 8:  v  = (T + vp) >>> 8                  NCO step in 2**-16 samples, reset 0

``sat24`` clamps to the signed 24-bit range. ``T`` and ``vp`` are those of the same cycle, since
``vp`` is carried from stage 7 to stage 8 beside ``T``. The step lies within -98,304 to 98,303
(1.5 samples), so one correction of ``P`` by a symbol always brings it back into range.

Carrier recovery
----------------

The decision-directed Costas detector sums sign(I) times Q over the four lanes. Gains ``kp`` and
``ki`` come from ``CAR_GAIN``, the integrator limits ``lim_hi`` and ``lim_lo`` (28-bit signed)
from ``CAR_LIM_HI`` and ``CAR_LIM_LO``::

    stage 6:  p[k] = sgn(on_i[k]) * on_q[k]                  lane products, -128..128, 9 bits
    stage 7:  d  = p[0] + p[1] + p[2] + p[3]                 carrier error, -512..512, 11 bits
              ep = d << kp                                   26 bits
              ei = d << ki                                   26 bits
    stage 8:  hold = (sat_hi and ei > 0) or (sat_lo and ei < 0)
              if not hold:
                  s = I + ei
                  I = lim_hi if s > lim_hi else lim_lo if s < lim_lo else s
              ep8 = ep
    stage 9:  u = (I + ep8) >>> 12
              act_cmd = sat16(u)
              sat_hi = u > 32767
              sat_lo = u < -32768

The interpolators lie all along the north edge and the loop filter at the east end, so the
products are registered at stage 6, and the crossing and the sum with its shifts take a cycle
each.

``I`` is the 28-bit integrator (reset 0). ``sat_hi`` and ``sat_lo`` are registers beside
``act_cmd`` (reset 0), so the hold in stage 8 uses the flags of the command that is on
``act_cmd`` at that edge, which is the last command issued. The stage-8 update is the
loop-filter update and is a single-cycle recurrence. The limits are compared in the order shown,
so with ``lim_lo > lim_hi`` a sum above ``lim_hi`` gives ``lim_hi``.

The hold never outlasts the error's direction. The first valid cycle whose error points back
into the range updates the integrator, whatever the flags say. With ``ki`` = 4, ``kp`` = 2 and
the command pinned at 32,767, an error of -512 lowers ``I`` by 8,192 and the proportional term
adds -2,048, so the command of that very cycle is 32,765 or less.

A positive ``d`` means that the received phase leads the local oscillator, and a positive
command must raise the laser's frequency.

Metal revision 1 keeps a sticky copy of both flags for the control software in ``CAR_LIMITS``.
The flags ``high_seen`` and ``low_seen`` live in the register file and are updated at every
``clk`` edge, valid cycle or not::

    high_seen = sat_hi or (high_seen and not read)
    low_seen  = sat_lo or (low_seen and not read)

Here ``sat_hi`` and ``sat_lo`` are the values held before the edge, so a flag is set one edge
after its command reaches ``act_cmd`` and keeps being set while that command stays on the port.
``read`` is 1 at the edge that ends the cycle in which the ``clk`` side carries out a read of
``CAR_LIMITS``. That read returns the flags as they stood before the edge. A write to
``CAR_LIMITS`` is refused and leaves ``read`` at 0. Both flags reset to 0 with ``rst_n``.

Soft symbols and marker
-----------------------

Soft symbols are the on-time I interpolants scaled back to sample units::

    soft[k] = sat6((on_i[k] + 2) >>> 2)                  # stage 6, -32..31

The correlator looks for the 64-bit attached sync marker ``0x034776C7272895B0``, sent most
significant bit first, in the symbols as the decoder keeps them after it has applied
``sym_slip``. It keeps the 67 most recent entries of a history in which every entry is either a
hard decision (``1`` where ``on_i[k] < 0``, ``0`` otherwise) or an erasure. When a valid cycle
moves from stage 5 to stage 6, it appends in this order:

- an erasure, if the cycle's slip flag is a drop (bit 1)
- the decisions of lanes 0 to 3, without lane 0 if the flag is a repeat (bit 0)

A valid cycle therefore appends three, four or five entries. The flag is the cycle's own, the
one that ``sym_slip`` shows with the cycle's symbols at stage 9. After reset the history holds
67 decisions of value 0 and no erasure. Note that the four newest entries are always decisions,
and that two erasures always lie at least five entries apart.

Every lane that the cycle appended is then tested as the last symbol of the marker. Lane 0 of a
repeat cycle is not tested, since it repeats the symbol in lane 3 of the previous cycle. For
lane ``a`` the candidate is the 64 entries that end with lane ``a``, and an erasure counts in
neither polarity:

- ``dist_n[a]`` is the number of positions without an erasure at which the candidate differs
  from the marker
- ``dist_i[a]`` is the number of positions without an erasure at which the candidate equals the
  marker

The two add up to 64 less the erasures in the candidate, so without erasures
``dist_i[a] = 64 - dist_n[a]``. With the threshold ``thr`` from ``MARK_THRESH`` (0 to 31), lane
``a`` hits with normal polarity at distance ``dist_n[a]`` when ``dist_n[a] <= thr`` and
``dist_n[a] <= dist_i[a]``, and with inverted polarity at distance ``dist_i[a]`` when
``dist_i[a] <= thr`` and ``dist_i[a] < dist_n[a]``. Equal distances therefore count as normal
polarity.

As an example, take a marker whose symbol m62 is repeated. Lane 3 of one valid output cycle
shows m62, and the next cycle has ``sym_slip`` = 01 with m62 again in lane 0 and m63 in lane 1.
Lane 0 stays out of the history, so the candidate of lane 1 is m0 to m63, and the marker is
reported in lane 1 at distance 0. Had m61 been dropped instead, the next cycle would have
``sym_slip`` = 10 with m62 and m63 in lanes 0 and 1, the history would hold an erasure between
m60 and m62, and lane 1 would again hit at distance 0. A symbol flipped on the way and then
dropped adds nothing to the distance. When the marker's last symbol is itself repeated, the
marker is reported at its first copy, in lane 3.

Note that the marker has 29 ones, so an all-zero history (after reset, or with a constant
positive I) is a normal hit at distance 29 for thresholds of 29 to 31.

When several lanes hit in one cycle, the hit with the lowest distance wins, ties going to the
lowest lane. The others are counted in ``MARK_COUNT[31:16]``. The winning hit is reported on the
``sym_*`` ports of that cycle and produces one ranging tag.

The polarity is that of the last marker found, normal after reset. Lanes after the marker's lane
in the same cycle already use the new polarity, so the first data symbol after the marker is
corrected::

    pol[j]  = new marker's polarity if (marker in this cycle and j > lane) else last polarity
    data[j] = sat6(-soft[j]) if pol[j] is inverted else soft[j]

``sym_data`` is therefore already corrected from the symbol after the marker on, and that
includes the later lanes of the marker's own cycle. ``sym_mark_inv`` is status only, and the
decoder must not invert the data again. ``sym_mark_lane`` gives the lane of the marker's last
symbol, so the first codeword symbol is the next one that the decoder keeps. That is the next
lane, or lane 0 of the next valid output cycle when ``sym_mark_lane`` is 3. If that cycle
repeats the last symbol in lane 0, the decoder deletes it and the codeword starts in lane 1. If
it follows a drop, the erasure that the decoder inserts stands for the first codeword symbol.

Take a loop locked at 180 degrees and a marker whose last symbol falls in lane 1. That cycle
shows ``sym_mark`` = 1, ``sym_mark_lane`` = 1 and ``sym_mark_inv`` = 1. Lanes 0 and 1 keep the
old polarity, and lanes 2 and 3 carry the first two codeword symbols, already inverted back.

Output port timing
------------------

=================  =================================================================
port               behaviour
=================  =================================================================
``act_cmd``        stage-9 command; holds between valid cycles; 0 after reset
``sym_valid``      stage-9 valid bit; low for exactly one cycle per bubble
``sym_slip``       stage-9 slip flag of the cycle, bit 0 for a repeated and bit 1 for a
                   dropped symbol ahead of lane 0, never both; 0 while ``sym_valid`` is low
                   and after reset
``sym_data``       stage-9 symbols, lane ``j`` in bits ``6j+5:6j``, polarity already
                   corrected; holds while ``sym_valid`` is low; 0 after reset
``sym_mark``       1 in the stage-9 cycle of a valid cycle with a marker, else 0
``sym_mark_lane``  lane of the marker's last symbol (not of the first codeword symbol);
                   holds between markers; 0 after reset
``sym_mark_inv``   1 for an inverted marker, status only; holds between markers; 0 after
                   reset
=================  =================================================================

The block gives four symbols in every valid output cycle. With ``smp_valid`` held high that is
four symbols per ``clk`` cycle, 540 Mbaud.

Ranging tags and symbol count
-----------------------------

The symbol counter is 48 bits, counts four per valid cycle at stage 9 and wraps. Lane 0 of the
first valid cycle after reset is symbol 0. A tag is 64 bits:

=========  ==================================================================
bits       field
=========  ==================================================================
63:16      count of the marker's last symbol (its two low bits give the lane)
15:14      ``b + 4`` of the cycle (``P[17:16]``)
13:8       top six bits of ``mu`` of the cycle (``P[15:10]``)
7          polarity, 1 for inverted
6:0        distance
=========  ==================================================================

The phase fields are those of the ``P`` that the cycle's interpolants used. Together with the
count they give the marker's arrival to 1/64 of a sample. Tags are written at stage 10 to the
tag FIFO, which holds 256 tags. A tag that finds the FIFO full is dropped and counted in
``TAG_DROPPED``.

Loop trace
----------

Once armed, the trace records one valid cycle in every ``decim + 1`` at stage 9, starting with
the first valid cycle that reaches stage 9 after the arm takes effect, until 256 entries are
written into entries 0 to 255. It then stops and is frozen until armed again. Arming clears the
frozen state and leaves ``TRACE_INDEX`` as it is. A ``decim`` written while the trace is armed
takes effect after the next entry. An entry holds values of one and the same cycle:

=========  ===========================================
bits       field
=========  ===========================================
63:53      carrier error ``d``
52:42      timing error ``e``
41:28      carrier integrator ``I[27:14]`` after the update
27:16      timing integrator ``T[23:12]`` after the update
15:0       ``act_cmd``
=========  ===========================================

Raw-sample snapshot
-------------------

A snapshot trigger starts a capture of the next 256 valid cycles at stage 1, all sixteen samples
each, into entries 0 to 255. Bits 47:0 of an entry are ``smp_i`` (in ``u_snap_lo``) and bits
95:48 ``smp_q`` (in ``u_snap_hi``). The capture then stops, and the snapshot is frozen until the
next trigger. A trigger during a capture is ignored. A trigger clears the frozen state and
leaves ``SNAP_INDEX`` as it is.

Each entry of the snapshot and of the trace is written into its SRAM two ``clk`` edges after its
cycle loads the stage that it records (stage 1 for the snapshot, the ``act_cmd`` stage for the
trace). A capture or trace counts as running until its last entry is written, and a ``clk``
reset loses the entries not yet written. Every entry written before the reset reads back
unchanged, whatever the skew of the reset tree, because the reset can only drop a write's enable,
never move its address or data.

Latency
-------

Latency is counted in ``clk`` rising edges from the edge that captures a sample at ``smp_*``
(edge 1) to the edge that first puts a command depending on it on ``act_cmd``, for the sample
that arrives last, sample 7. Sample 7 is read by an on-time interpolant in the same cycle only
when ``b = -1``. Otherwise it is read from the history in the next valid cycle, which is
captured at edge 2 and reaches stage 9 at edge 10. The latency is therefore 10 edges at every
order, against the limit of 10.

Note that a measurement needs a nonzero ``mu``. At the reset phase (``mu`` = 0) every
interpolant equals its tap ``x[m]``, and no on-time interpolant depends on sample 7 of the
previous cycle. The latency run therefore first moves ``P`` with one cycle of timing error.

Revisions
---------

Release 1.2 is revision 0. Metal revision 1 is made in metal alone on release 1.2's layout, by
connecting spare cells. Revision 2 repairs three faults of revision 1 and is laid out again at
the same outline. Revision 3 repairs one more fault, of revision 2, in a new layout at that
outline. Software tells them apart by ``ID``:

========  ==============  ==========================================================
revision  ``ID``          change
========  ==============  ==========================================================
0         ``0x43525831``  release 1.2
1         ``0x43525832``  ``CAR_LIMITS`` at 0x00C, two flags set from ``sat_hi`` and
                          ``sat_lo`` and cleared by a read (section Carrier recovery)
2         ``0x43525833``  the correlator tests the decisions with each slip applied
                          (section Soft symbols and marker), order-3 interpolants
                          are ``4y`` rounded half up (section Interpolators), and
                          no reset can load the APB bridge's holding registers
                          (interface specification, Resets)
3         ``0x43525834``  a ``clk`` reset cannot overwrite a snapshot or trace
                          entry that is already written (section Raw-sample
                          snapshot)
========  ==============  ==========================================================

Everything else in this document holds for every revision. The two flags of revision 1 are its
only new registers. Each takes a spare scan flip-flop on the free-running ``clk`` tree, reset by
the register file's reset and stitched into one of the seven ``clk`` chains. Revision 2 adds two
registers to the APB bridge, and erasure flags, repeat flags and erasure counts to the
correlator. Revision 3 takes the reset off the write address and data registers of the three
snapshot and trace SRAMs. In revisions 0 to 2 they reset with the write enable, so a ``clk``
edge inside the reset tree's skew can write zeros into entry 0 or into the pending entry's
place, or the pending entry's data into entry 0.

150 MHz speed grade
-------------------

The speed grade ``crx_150`` is revision 1's function with ``clk`` at 6.666 ns. Every port keeps
the cycle timing of this document, and no stage boundary moves. The grade's RTL is revision 1's
with a patch to ``rtl/`` that rewrites the logic inside single stages where the shorter period
needs it, keeping every register and its name:

=====  ===================  ====================================================================
stage  unit                 change for 6.666 ns
=====  ===================  ====================================================================
8      ``crx_carrier``      both limit tests of the loop-filter update in carry-save form
=====  ===================  ====================================================================

At 7.407 ns each limit test subtracted the integrator and the shifted error from the limit in
two adds in series, so the select waited for both. In the grade each test is the sign of one
three-operand sum, reduced by a row of 3:2 compressors and added once, beside the update sum
``s = I + ei``::

    above = not sign(I + ei + ~lim_hi)        # s - lim_hi - 1 >= 0, that is s > lim_hi
    below = sign(I + ei + ~lim_lo + 1)         # s - lim_lo < 0

The +1 goes into the compressor's free carry bit. The update keeps the order of section Carrier
recovery (``lim_hi`` first), and the hold still closes the integrator's clock gate, so the
function is unchanged for every value of the limits, ``lim_lo > lim_hi`` included.

Scan and test
-------------

Every flip-flop is a scan flip-flop, stitched by location into eight chains, seven in ``clk`` and
one in ``pclk``. No chain crosses a domain or ends on a synchronizer's first stage. Clock gates
(``sg13g2_slgcp_1``) take ``scan_en`` as their test enable. ``scan_mode`` puts every reset
synchronizer output under its reset pin's direct control and holds the SRAM enables low.
``scan_out`` is driven low until the chains are stitched.
