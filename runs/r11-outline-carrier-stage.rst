r11: 5:1 die, kit Liberty at sign-off, carrier product stage
============================================================

This is the first layout on the 5:1 die (2,661.60 x 532.32 um) with sign-off reading the kit's
current cell Liberty, and the first of the RTL that registers the carrier's lane products at
stage 6 (latency 10). The clock-tree script no longer adds the stage-6 delay cells, and the ECO
stage now repairs and checks slew, capacitance and fanout. It was built from a fresh clone of
commit 13075e3 by ``make signoff SIGNOFF_FLAGS=--record`` with an empty build folder (synthesis
20 s, placement 80 s, clock tree 86 s, routing 645 s). The ECO stage of that commit crashed in
OpenSTA's fanout count, so the clone took the fix (127711c) and the same command went on from
the routed database (ECO 1,265 s, fill 30 s, sign-off about 55 minutes).

The ECO report reads the extracted wires with sign-off's corner capacitance and now the same
Liberty as sign-off::

    == routed, extracted
    slow  setup wns  -0.491 ns  tns   -10.725 ns  hold wns   0.228 ns
    slow  electrical misses: slew 0, capacitance 0, fanout 0
    == repaired, before routing
    slow  setup wns   0.012 ns  tns     0.000 ns  hold wns   0.228 ns
    == after ECO, extracted
    slow  setup wns  -0.057 ns  tns    -0.336 ns  hold wns   0.222 ns
    fast  setup wns   2.035 ns  tns     0.000 ns  hold wns   0.037 ns

Sign-off agreed to the picosecond and failed only its slack check::

    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.057445 ns (at least 0),
            u_interp_bank.lanes[1].u_mid_i.parabolic.t_4[12]_reg/Q to
            u_interp_bank.lanes[1].u_mid_i.y[0]_reg/D; 7 of 6193 endpoints miss, by 0.3361 ns in all
    SIGNOFF FAIL crx (not signed off): 28 passed; failed: slack

DRC, LVS, electrical, clocks, IR drop (0.11%) and the rest passed, and so did the project's
seven own checks. The loop-filter update reads +0.360 ns on its own.

The stage-6 error sums are no longer near the limit. Before the ECO the misses were in three
groups: the interpolators' stage-5 multiply-add (-0.491 ns), the carrier's new stage 7
(-0.327 ns) and the path from the NCO phase to the lanes' phase registers (-0.151 ns). The
placer had put both loops' registers in the west band near the register file (carrier
integrator at x = 491 um, timing integrator at x = 815 um), pulled there by the gain and limit
copies, while the lanes' outputs lie at x = 1,850 to 2,350 um. The carrier's sum was formed
beside the product registers and then carried 1,400 um west in the same cycle. The ECO closed
everything but seven stage-5 endpoints of the midpoint interpolators, where an 18 x 9 multiply
and the rounding fill the cycle and the capture clock arrives 0.18 ns before the launch clock.

Three ideas were tried on this netlist and dropped:

==========================================  ======================================================
change                                      result
==========================================  ======================================================
loop registers held beside the lanes         routed and extracted -1.108 ns, TNS -134 ns, with new
during global placement                      misses in the timing integrator, the marker and the
                                             reset recovery, against -0.491 ns
Booth multipliers (``synth -booth``)         interpolators -0.644 ns after placement against
                                             +0.089 ns, and 2.4% more area
ABC delay target 5.9 and 6.5 ns              identical netlist, since the mapping script does not
                                             read the target
``clock_tree_synthesis -balance_levels``     identical tree and slack after the tree
==========================================  ======================================================

==============================  ===============  ===============
figure                          r09              r11
==============================  ===============  ===============
die                             2,621.76 x       2,661.60 x
                                540.54 um        532.32 um
Liberty at sign-off             platform 0.1.3   kit 0.1.4
setup, func, slow               +0.075 ns        -0.057 ns
hold, fast                      +0.043 ns        +0.037 ns
latency                         9                10
logic cells                     28,019           27,744
utilization after routing       65.3%            65.0%
power                           60.8 mW          62.5 mW
==============================  ===============  ===============

The run's folder was kept for the ECO trials that follow (r12).
