r12: release run
================

Release 1.0 is commit 0a5b1c9. This layout was built from a fresh clone of that commit with an
empty build folder, in three commands::

    make signoff SIGNOFF_FLAGS=--record
    make views RUN=r12
    make integration-tables RUN=r12

The only change from r11 is the ECO stage's sizing, which now aims at +0.10 ns of setup slack
with up to 20 rounds of the 50 worst paths (it stopped at +0.012 ns on r11 and lost 69 ps when
the wires were routed again). Every stage up to routing gave the same result as r11 (synthesis
17 s, placement 83 s, clock tree 94 s, routing 646 s, and the same slack report after routing).
The ECO took 1,839 s, fill 36 s and sign-off 1,486 s.

ECO report, with sign-off's Liberty and corner capacitance::

    == routed, extracted
    slow  setup wns  -0.491 ns  tns   -10.725 ns  hold wns   0.228 ns
    slow  electrical misses: slew 0, capacitance 0, fanout 0
    == repaired, before routing
    slow  setup wns   0.121 ns  tns     0.000 ns  hold wns   0.228 ns
    == after ECO, extracted
    slow  setup wns   0.029 ns  tns     0.000 ns  hold wns   0.210 ns
    fast  setup wns   2.025 ns  tns     0.000 ns  hold wns   0.042 ns
    slow  electrical misses: slew 0, capacitance 0, fanout 0
    typ   electrical misses: slew 0, capacitance 0, fanout 0
    fast  electrical misses: slew 0, capacitance 0, fanout 0

It resized 329 cells, repaired three drivers above 85% of their capacitance limit and split
one clock net. Sign-off's verdict lines::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks, run by ``make signoff`` on the same layout::

    PASS reset_domains: every asynchronous reset comes from its own domain
    PASS power_sources: signoff/crx.toml feeds the database's 70 strap ends of each net
    PASS scan_shift: 8 chains (410/406/406/406/406/406/404/86 flops) shift out after exactly
         their length with both reset pins high, and none shifts with them low
    PASS reset_x: no control output unknown after reset: 737 samples (RTL), 737 samples
         (build/crx/finish/crx.v)
    PASS loop_filter_slack: loop_filter_slack_ns 0.269, database build/crx/finish/crx.odb,
         SPEF build/signoff/crx/parasitics/slow_1p08V_125C.spef
    PASS clock_tree_figures: utilization start 52.91% now 65.13%, port-register skew clk
         0.239 ns pclk 0.009 ns, insertion min/mean/max clk 2.093/2.264/2.483 ns
    PASS netlist_latency: latency_cycles 10 on build/crx/finish/crx.v, equal to RTL, limit 10
    checks: 7 passed, 0 failed

``make views`` wrote the abstract (249 pins, 70 supply straps, obstructions on Metal1 to Metal5
and TopMetal1), both SDCs (each reads with the netlist and every corner's SPEF without a
warning) and two models for each corner, and its check passed all 15 port groups and corners,
within 1.7 ps of flat timing against a tolerance of 5 ps. ``make views-fault`` then failed as it
must, with ``act_cmd[7]``'s late arcs scaled by 1.01 (``FAIL slow_1p08V_125C actuator ... worst
max +44.1 ps (act_cmd[7])``).

Loop measurements
-----------------

=========================================================  ==================================
measurement                                                r12
=========================================================  ==================================
sample-to-actuator latency, RTL (bench ``latency``)         10 cycles
sample-to-actuator latency, final netlist                   10 cycles, equal to the RTL
loop-filter update, worst register-to-register slack,       +0.269 ns
slow corner, on its own
=========================================================  ==================================

==============================  ===============  ===============
figure                          r11              r12
==============================  ===============  ===============
setup, func, slow               -0.057 ns        +0.029 ns
setup, typical / fast           +1.394 / +2.055  +1.373 / +2.043
hold, fast (both modes)         +0.037 ns        +0.042 ns
loop-filter update              +0.360 ns        +0.269 ns
clock-pin slew, typical         139.1 ps         136.3 ps
cell area                       547,637 um2      549,847 um2
utilization after routing       65.0%            65.1%
power                           62.5 mW          62.6 mW
IR drop                         0.106%           0.106%
mutants (all, control)          93% / 90%        100% / 90%
==============================  ===============  ===============

The ECO's own slack matched sign-off's to the picosecond on both layouts, so its report can be
trusted to judge an ECO before sign-off. The setup margin at the slow corner is small (29 ps),
and the ECO spends about 70 ps of its repair when it routes the whole design again. DRC density
was not asked for and was not run. The SRAMs are the kit's black boxes, so nothing inside them
was checked.
