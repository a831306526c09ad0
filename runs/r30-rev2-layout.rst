r30: revision 2 layout
======================

r30 laid out revision 2 with ``make rev2`` in the working build folder and signed it off with
``signoff run signoff/crx_rev2.toml --record``. Revision 2 is revision 1's patched copy with
``eco/rev2.patch``: the correlator that tests the symbols as they are kept after a slip, the
APB bridge's holding-register enables, and the order-3 rounding. The spare cells could not carry
the correlator's 63 erasure flags and the shift multiplexers of its history, so the base's
stages ran again at the frozen outline, placement on 4 threads and the back end on 8.

Before it, a run of the same stages on revision 1's own sources (commit bb8f7fa) served to try
the stages on a new build folder. It finished at +0.131 ns and +0.040 ns hold after the ECO
stage, by the flow's own figures, and was not signed off.

Flow
----

The flow's own reports, at the slow corner unless named:

==========================  =================================================  ==============
stage                       what was left                                      fixed by
==========================  =================================================  ==============
synthesis                   28,982 cells (revision 1: 28,023), the marker      
                            3,635 cells where it had 2,692
placement                   setup +0.074 ns with ideal clocks                  
clock tree, repaired        setup +0.230 ns, hold +0.065 ns (fast)             
routed, extracted           setup -0.299 ns (TNS -6.537 ns), 37 endpoints,     the ECO stage
                            worst ``u_timing.integ[18]``
after the ECO stage         setup +0.096 ns, hold +0.034 ns (fast), no         
                            clock pin over 140 ps, no electrical miss
==========================  =================================================  ==============

Global routing had no overflow, and the router left no DRC or antenna fault. The ECO stage
resized 10 cells on the worst paths, added four useful-skew buffers (one in front of the
carrier's stage-7 gate and three in front of the timing loop's stage-7 gate, whose integrator
held the worst routed path) and 15 hold buffers, and met setup after one round of routing again, which lost 62 ps of the 0.158 ns that
its repair had reached.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 206 s
    PASS  clocks       16 of 16 items passed, 691 s
    PASS  drc          3 of 3 items passed, 1758 s
    PASS  gatesim      24 of 24 items passed, 2127 s
    PASS  mutants      2 of 2 items passed, 2169 s
    PASS  faults       1 of 1 items passed, 93 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crx_rev2: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup path is the carrier's stage-6 product into its stage-7 integral
(``u_carrier.product[10]`` to ``u_carrier.integral_7[17]``), as in the base. The worst hold is
a scan link of the marker (``u_marker.mark_distance[3]`` into ``u_marker.tag[8]`` through
``SCD``). The fault case (the correlator also testing lane 0 of a repeat cycle) failed the
bench, as it must. ``make checks-rev2`` passed all eight of the project's own checks:

::

    PASS loop_filter_slack: loop_filter_slack_ns 0.419
    PASS clock_tree_figures: utilization start 53.96% (target 53.00%, base layout) now 63.60%,
      port-register skew clk 0.238 ns pclk 0.079 ns, insertion min/mean/max clk 1.341/2.094/2.666 ns
    PASS netlist_latency: latency_cycles 10 on build/crx_rev2/finish/crx.v, equal to the RTL and bench
    checks: 8 passed, 0 failed, 0 open and listed

==================================  ==================  ==================
figure                              r30 (revision 2)    r20 (revision 1)
==================================  ==================  ==================
setup, slow corner                  +0.096 ns           +0.036 ns
hold, fast corner                   +0.034 ns           +0.030 ns
loop-filter update                  +0.419 ns           +0.299 ns
cell area                           529,219 um2         515,732 um2
wire length                         1.678 m             1.665 m
power on the workload               45.22 mW            44.66 mW
clock-tree buffers                  983, 8.81 mW        958, 8.52 mW
clock-pin slew, typical corner      121.3 ps            135.2 ps
port-register skew, ``clk``         0.242 ns            0.163 ns
IR drop, worst rail                 0.085%              0.095%
==================================  ==================  ==================

The start utilization is 53.96% against the base's 52.92%, since the outline is frozen and
revision 2 has about 1,000 more cells.

Views
-----

``make views-rev2`` wrote every view, and the abstract and both SDCs passed their checks. The
models' check failed at one port group and corner::

    FAIL slow_1p08V_125C samples: 97 ports (0 unread), worst setup +5.4 ps (smp_i[44]),
      hold -5.8 ps (smp_i[44]), tolerance 5.0 ps
      smp_i[44] setup +5.4 ps
      smp_i[44] hold -5.8 ps
      smp_q[42] hold -5.6 ps

Every other port group and corner passed, with the typical and fast corners' samples within
4.6 ps. The three inputs with the largest errors (``smp_i[43]``, ``smp_i[44]``, ``smp_q[42]``)
are the three whose routed pin nets carry the most load before the first repeater, 46, 43 and
49 fF, where every other input carries 33 fF or less. The model lumps that load at the pin, so
the SDC's driver is slower into the model than into the routed wire, and the model's hold is
optimistic by up to 5.8 ps there. We did not change the layout for it, because the rebuild of
every level had started from this layout's commit. ``make views-fault`` on revision 2's views
failed as it must (``act_cmd[7] max +43.6 ps``).

The footprint check (``make footprint``), run by hand with revision 1's finished database from
the release run r31 as the reference, passed: the same size, 249 pins, 457 pin shapes and 210
TopMetal1 supply shapes, so a chip can take revision 2 in place of revision 1 without
rerouting. The release run r31 rebuilds revision 2 against the digest of r30's layout.
