r10: two skew cells on the carrier's stage 6
============================================

On r08 the carrier's stage-6 clock came only 0.24 ns after the interpolants' at the slow corner,
because its branch of the tree arrived early and cancelled most of the delay cell. This layout
tried two cells behind that stage's gate and one behind the integrator's gate, so that the
loop-filter update kept its slack, on the placement of r09 (``make gds BUILD=build/crx10``:
clock tree 231 s, routing 1,282 s, ECO 1,615 s, finish 79 s).

The tree stage's own repair left hold misses that the routing stage then repaired (-0.274 ns
at the fast corner after the tree, +0.056 ns after global-route repair). The ECO stage read
better slack than on r09, in the flow's view with sign-off's corner capacitance::

    == routed, extracted
    slow  setup wns  -0.333 ns  tns   -14.175 ns  hold wns   0.122 ns
    == after ECO, extracted
    slow  setup wns  -0.034 ns  tns    -0.174 ns  hold wns   0.077 ns
    fast  setup wns   1.983 ns  tns     0.000 ns  hold wns  -0.007 ns

Sign-off (``signoff run -D build=build/crx10``, stopped after the timing checks) passed slack
at every corner and mode, with the worst setup slack at +0.056 ns from the project's own script
with sign-off's Liberty, but failed electrical::

    FAIL  electrical  fail capacitance/func/slow_1p08V_125C: 1 pins over;
                      worst u_snapshot.u_snap_hi.u_macro/A_DOUT[44] 65.31 fF (at most 64)

The ECO stage checks clock slew and setup, but not the capacitance limits with sign-off's
corner capacitance, so this miss was not seen before sign-off. r09 passes every timing and
electrical check with one skew cell per loop, so the clock-tree script went back to that and
r09 is the layout taken to a whole sign-off run. A capacitance and slew check in the ECO stage is
left for the next layout.
