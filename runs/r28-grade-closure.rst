r28: closure attempts of the 150 MHz grade
==========================================

Four layouts of the grade were taken as far as their results justified. Each ran the base's
back end (clock tree, routing, the ECO stage, fill) through the compact stages with
``DERIVATIVE=crx_150``. Figures are the flow's own, at the slow corner in function mode, with
the router's extraction.

===========================  ===========  ===========  ===========  ===========
figure                       A (t0)       B (t2)       C (t3)       D
===========================  ===========  ===========  ===========  ===========
RTL                          revision 1   revision 1   grade        grade
loops placed by design       no           registers    registers    every cell
command region               -            at the pins  on the hop   on the hop
placement, back end threads  8, 8         8, 8         4, 7         4, -
placed setup                 -0.165 ns    -0.130 ns    -0.255 ns    -2.328 ns
tree built, repaired         -0.259 ns    -0.302 ns    -0.575 ns    -
routed, extracted            -0.339 ns    -1.359 ns    -1.180 ns    -
after the ECO stage          stopped      -0.307 ns    -1.225 ns    -
===========================  ===========  ===========  ===========  ===========

A is r25's trial with revision 1's RTL and the loops where wire length puts them. Its back end
was stopped in the ECO stage's second round (-0.014 ns before routing again) once the trials
with placed loops began. B finished: -0.307 ns (TNS -3.33 ns), hold +0.076 ns, after four ECO
rounds that each lost about 0.3 ns between repair and routing again. C is the configuration
that the release run rebuilds. Its ECO rounds read -0.944, -0.892, -0.995 and -1.225 ns after
routing again (TNS -25.9 ns), so the stage ended on its worst round, since the base's ECO
script keeps the last round rather than the best. D moved every cell of each loop, logic included, into its region
and held them through the second pass. Its placement failed by 2.3 ns in the timing loop, where
the compressed arrangement left the integrator's adder stretched, so it went no further.

Sign-off of C
-------------

``signoff run signoff/crx_150.toml`` on C's finished layout (before the pending list existed)
passed 27 checks and failed three: slack, clocks, and the record, which had no row for the new
level yet::

    fail setup/func/slow_1p08V_125C: -1.2252 ns (at least 0), u_timing.ki_copy[0]_reg/Q to
      u_timing.integ[7]_reg/D; 48 of 6212 endpoints miss, by 25.9 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.77264 ns (at most 0.5), act_cmd[1]_reg/CLK at
      2.906, mean 2.134; 16 of 149 port registers over
    fail slew/func/typ_1p20V_25C: 152.87 ps (at most 150), u_timing.trace_error_8[0]_reg/CLK;
      2 of 2973 pins over

Hold was +0.023 ns, power on the workload at 6.666 ns 53.97 mW (goal 55.5 mW), routed cell area
569,790 um2 and wire 2.089 m, against revision 1's 1.665 m. DRC, LVS, IR drop, equivalence,
gate-level simulation, coverage and mutants passed. The project's own checks passed but the
floorplan check, whose loop regions read 73.9% of the loops' logic and 97.4% of the command
registers within their margins on the finished layout. The three sign-off items stand in
``signoff/pending`` and the floorplan check in ``scripts/open_checks``, each with its figure.

Classes that stay
-----------------

B's and C's routed layouts, read with ``scripts/grade_paths.tcl`` on the router's extraction,
fail in the same classes:

============================================  ====================================================
class                                         cause
============================================  ====================================================
clock skew between gated branches             an interpolator's ``mu_3`` clocked 0.55 ns after
                                              its ``t_4`` (B); the timing loop's ``step`` 1.0 ns
                                              after the lanes' ``phase`` (C, -1.18 ns)
loop logic away from its registers            C's timing integrator: 39 um between the registers,
                                              but its add goes through 18 repeaters (-0.97 ns)
reset release to the clock gates              30 repeaters over 2.6 mm from the synchronizer to
                                              the sample input's gate (B, -1.36 ns)
interpolator stages 4 and 5                   multiply depth with the lanes spread into the band
SRAM read and the APB read data               registers 400 to 530 um from the SRAM, and the
                                              status reads from the loops now at the centre
============================================  ====================================================

The loops at the centre of the lane bank shorten the carrier's hops as planned (stage 6 to 7
+0.18 to +1.32 ns routed on C, ``act_cmd`` out +1.07 ns), but they push about 57,000 um2 of the
interpolator bank into the band, and the clock tree, built by the base's script for the base's
placement, then spreads the stage gates' leaf clusters. At 7.407 ns the same structure closed
with the ECO stage's useful skew. At 6.666 ns the ECO stage recovers about 1 ns from the routed
layout but loses about 0.3 ns of it each time it routes again.

What would close it, and was not done here: a clock tree that balances each interpolator's
stage gates and the timing loop's against their leaves, the reset release to the clock gates
taken through a register near each group of gates (the RTL holds each gate open while reset is
asserted), and a proven carry-save stage 5 (r27).
