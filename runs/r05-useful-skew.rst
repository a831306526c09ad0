r05: useful skew on the loop-error stage
========================================

In r04 every setup miss ended in stage 6 of the carrier loop, and the stage-7 integrators behind
it had 0.26 ns (carrier) and 0.44 ns (timing) to spare at the clock tree. A probe on the r04 tree
database put a delay cell behind each stage-6 clock gate and measured the trade at the slow
corner with placement parasitics:

==============================  ==========  ================  ================
path group                      no delay    dlygate4sd1_1     dlygate4sd2_1
==============================  ==========  ================  ================
carrier stage 6                 -0.207      -0.030            +0.046
carrier integrator (stage 7)    +0.261      +0.195            +0.111
timing stage 6                  -0.025                        +0.230
timing integrator (stage 7)     +0.436                        +0.153
==============================  ==========  ================  ================

The flow now inserts ``sg13g2_dlygate4sd2_1`` after the clock tree is built, behind
``u_carrier.u_gate_6`` and ``u_timing.u_gate_6``. The hold misses it opens at the fast corner
(-0.05 ns) are repaired with the rest.

Sign-off on the rebuilt layout::

    FAIL  slack  fail setup/func/slow_1p08V_125C: -0.080678 ns (at least 0),
                 u_marker.cycle_count[0]_reg/Q to u_marker.cycle_count[41]_reg/D;
                 1 of 6117 endpoints miss

Every stage-6 path now meets the clock. The one miss left is the marker's 46-bit symbol counter,
which increments in one cycle.
