r02: fast adders, timing-loop shifts and setup repair
=====================================================

Three changes followed from r01. The adder map now reaches the fine mapping step of synthesis.
The timing loop takes its gain shifts in stage 6 (a shift of the error one stage early changes
nothing at the ports) and counts slips from a registered slip flag. Placement runs
``repair_timing -setup`` after the first legalization and legalizes again.

==========================  ========  ========
figure (slow corner)        r01       r02
==========================  ========  ========
WNS                         -0.62 ns  -0.12 ns
TNS                         -48.9 ns  -0.42 ns
loop-filter update          -0.081    +0.863
interpolator stage 5        -0.625    +0.088
timing loop                 -0.578    -0.124
marker symbol counter       -0.587    +0.156
SRAM read path (snapshot)   +1.02     +1.065
standard-cell area          374,059   386,001 um2 at synthesis
design area after repair    775,784   785,839 um2 (58% of the core)
==========================  ========  ========

The worst path is now stage 6 of the timing loop, from an on-time interpolant through the
zero-crossing sum and the gain shift (``u_timing.integral_step_6``), which the shift move made
0.12 ns longer. It is within the 5% of the period that placement is allowed, and the repair after
the clock tree has more room. The outline grew with the cell area, to a 2,601.60 x 517.86 um core.

Not checked in this run: global route, clock tree, hold.
