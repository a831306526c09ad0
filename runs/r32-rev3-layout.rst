r32: revision 3 layout
======================

r32 laid out revision 3 with ``make rev3`` in the working build folder and signed it off with
``signoff run signoff/crx_rev3.toml``. Revision 3 is revision 2's patched copy with
``eco/rev3.patch``, which takes the reset off the write address and data registers of the
snapshot and trace SRAMs and sets ``ID`` to ``0x43525834``. A metal change was not tried: the
registers' 176 reset pins would each need a new tie, and the base's stages at the frozen outline
take about 50 minutes on 8 threads. Placement ran on 8 threads and the back end on 8.

Flow
----

The flow's own reports, at the slow corner unless named:

==========================  =================================================  ==============
stage                       what was left                                      fixed by
==========================  =================================================  ==============
synthesis                   28,678 cells (revision 2: 28,982)
placement                   setup +0.070 ns with ideal clocks
clock tree, repaired        setup +0.028 ns, hold +0.069 ns (fast)
routed, extracted           setup -0.253 ns (TNS -0.944 ns), 38 endpoints,     the ECO stage
                            worst ``u_timing.ted_error_6[9]``
after the ECO stage         setup +0.026 ns, hold +0.035 ns (fast), no
                            electrical miss
==========================  =================================================  ==============

Global routing had no overflow, and the router left no DRC or antenna fault. The ECO stage
resized 12 cells and swapped five pins on the timing loop's paths and reached +0.072 ns, of
which routing again lost 46 ps.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 542 s
    PASS  lvs          11 of 11 items passed, 1288 s
    PASS  gatesim      24 of 24 items passed, 2266 s
    PASS  ir           2 of 2 items passed, 2295 s
    PASS  faults       1 of 1 items passed, 150 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for crx_rev3: run once with --record, and commit it
    SIGNOFF FAIL crx_rev3 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every check passed except the record, which had no row for the new level because the run was
made without ``--record``. The release run r33 records the rows. The worst setup path is the
timing loop's stage-6 error into its integrator (``u_timing.ted_error_6[1]`` to
``u_timing.integ[12]``), and the worst hold the carrier's integrator into its stage-7 integral
(``u_carrier.integ[10]`` to ``u_carrier.integral_7[11]``) at the fast corner. ``make
checks-rev3`` passed all eight of the project's own checks:

::

    PASS loop_filter_slack: loop_filter_slack_ns 0.187
    PASS clock_tree_figures: utilization start 53.83% (target 53.00%, base layout) now 63.44%,
      port-register skew clk 0.272 ns pclk 0.056 ns, insertion min/mean/max clk 1.326/2.095/2.721 ns
    PASS netlist_latency: latency_cycles 10 on build/crx_rev3/finish/crx.v, equal to the RTL and bench

==================================  ==================  ==================
figure                              r32 (revision 3)    r30 (revision 2)
==================================  ==================  ==================
setup, slow corner                  +0.026 ns           +0.096 ns
hold, fast corner                   +0.035 ns           +0.034 ns
loop-filter update                  +0.187 ns           +0.419 ns
cell area                           527,072 um2         529,219 um2
wire length                         1.674 m             1.678 m
power on the workload               45.38 mW            45.22 mW
clock-tree buffers                  986, 8.84 mW        983, 8.81 mW
clock-pin slew, typical corner      122.3 ps            121.3 ps
port-register skew, ``clk``         0.269 ns            0.242 ns
IR drop, worst rail                 0.082%              0.085%
==================================  ==================  ==================

The layout is a new run of the same stages, so its placement and its thin setup margin differ
from revision 2's without any cause in the change itself. The worst path moved from the carrier
to the timing loop.

Views
-----

``make views-rev3`` wrote every view, and the abstract, both SDCs and the models passed their
checks at every port group and corner. The largest difference from flat timing was 1.4 ps
(``smp_q[37]`` hold at the slow corner). The inputs whose pin nets made revision 2's models
miss by up to 5.8 ps are within it here. ``make views-fault`` on revision 3's views failed as it
must (``act_cmd[7] max +45.3 ps``).

The footprint check needs revision 1's finished database, which the release run r33 rebuilt.
Against it, r32's layout passed: the same die, 249 pins, 457 pin shapes and 210 TopMetal1
supply shapes.
