r07: timing ECO on the routed layout
====================================

The r06 layout missed sign-off in two places. Three setup endpoints of the timing loop's stage-6
error sum were 0.060 ns short at the slow corner, and one clock pin (``sym_valid_reg/CLK``) had
155.47 ps of slew at the typical corner against the 150 ps limit. Both are small enough to mend
on the routed database, so the flow now has an ``eco`` stage between ``route`` and ``finish``
(``flow/eco.tcl``). The run below took the r06 stages up to ``route`` and ran ``eco`` and
``finish`` on them with their stage commands, at 4 threads outside detailed routing.

The slow clock pin does not hang on a leaf buffer. ``sym_valid_reg`` sits by the south pins, and
its clock comes straight from the level-4 buffer ``clkbuf_4_10_0_clk_regs`` about 1,260 um to
the west, which is already an ``sg13g2_buf_16``. Upsizing could not help, so the stage splits
the net with a second ``sg13g2_buf_16`` halfway along and moves the slow sink onto it. Which
pins are slow is read by query at the typical corner in a session of its own (a corner added
to the repair session after the other two crashes the resizer's wire estimates), with a target
of 140 ps.

Setup is repaired by upsizing only, one cell at a time along the failing paths. Each new size
is timed on the extracted wires and kept only if its endpoint gains, the worst setup slack does
not drop and fast-corner hold stays above 0.03 ns. Ten cells were resized, eight of them
repeaters that drive the long wires from the interpolator strip to the timing loop. Hold needed
no repair. Only the new and resized cells were legalised (at most 40 um of displacement).

The first two routing attempts failed, and both were stopped. Incremental detailed routing on
the routed database stopped with DRT-1010 (a non-orthogonal wire) on 35 nets the ECO had not
touched, all of them with an extended wire end. With the wires of every such net (1,461)
destroyed, the router stayed at 232,298 and then 232,426 violations, mostly min-area on Metal2
and shorts on Metal3. The stage now destroys every wire and routes again from the global
routes. That took 14 minutes of detailed routing and one antenna round (2 diodes), and ended
with 0 violations. Each stage's time (the machine was shared with two other routing runs):

===========  ============  ============
stage        this run      r06 flow
===========  ============  ============
eco          1,717 s       (none)
finish       67 s          47 s
===========  ============  ============

From ``eco.rpt``::

    == routed, extracted
    slow  setup wns  -0.051 ns  tns    -0.073 ns  hold wns   0.118 ns  tns    0.000 ns
    fast  setup wns   2.104 ns  tns     0.000 ns  hold wns   0.049 ns  tns    0.000 ns
    typ   setup wns   1.556 ns                     hold wns   0.083 ns
    clock pins over 140 ps at typ: 1
      sym_valid_reg/CLK                                   157.3 ps
    == repaired, before routing
    slow  setup wns   0.078 ns  tns     0.000 ns  hold wns   0.118 ns  tns    0.000 ns
    == after ECO, extracted
    slow  setup wns   0.071 ns  tns     0.000 ns  hold wns   0.116 ns  tns    0.000 ns
    fast  setup wns   2.103 ns  tns     0.000 ns  hold wns   0.048 ns  tns    0.000 ns
    clock pins over 140 ps at typ: 0

Sign-off on the result (``--only slack,clocks,electrical,routing,antenna,parasitics,corners``)
passed antenna, parasitics, electrical, corners and routing. Slack and clocks failed only
because their pending rows no longer had anything under them. The two rows were removed, and
a second run of ``--only slack,clocks`` passed both.

==============================  ============================  ============================
figure                          r06                           r07
==============================  ============================  ============================
setup, func, slow/typ/fast      -0.060 / +1.598 / +2.174 ns   +0.023 / +1.593 / +2.172 ns
setup TNS, slow                 -0.105 ns                     0
hold, func, slow/typ/fast       +0.158 / +0.106 / +0.068 ns   +0.156 / +0.104 / +0.068 ns
hold, shift, fast               +0.080 ns                     +0.080 ns
clock latency, skew (slow)      2.40 ns, 0.60 ns              2.39 ns, 0.59 ns
port-register skew              0.162 ns                      0.210 ns
clock slew (typical)            155 ps                        105 ps
wire length, vias               1.61 m, 235,442               1.61 m, 235,455
router violations               0                             0
design area                     873,680 um2                   873,961 um2
==============================  ============================  ============================

The worst setup path is now ``u_interp_bank.lanes[1].u_on_i.y[7]_reg`` to
``u_timing.prop_6[18]_reg``. Our nominal extraction reads better than sign-off's slow corner,
which scales capacitance by 1.12. The difference was 9 ps before the ECO and 48 ps after it
(+0.071 against +0.023 ns), so the 0.03 ns margin was only just enough. The port-register skew
grew by 48 ps because ``sym_valid_reg`` now has one more buffer ahead of it. It is still inside
the 300 ps that sign-off allows.

Not checked on this layout: DRC, LVS, equivalence, gate simulation, IR drop, power and the
project's own checks (scan shift, reset, loop-filter slack, netlist latency). The ECO adds one
buffer, two diodes and ten new sizes, so equivalence and LVS must be run before this layout is
taken on. The stage was run by its commands and not through ``make``, because the copied stage
folders carry content hashes of another build path.
