r01: first placement of the full RTL
====================================

The whole RTL at ``INTERP_ORDER`` = 2 went through synthesis, floorplan, scan replacement, power
grid, global placement, chain stitching, design repair and detailed placement (``make flow-ci``,
4 threads, 3 min 24 s), then global route.

Results at the slow corner with ideal clocks, 5% derates and 220 ps setup uncertainty::

    tns max -48.90
    wns max -0.62
    u_interp_bank    -0.625 ns  lanes[3].u_mid_i.parabolic.t_4[4]_reg -> lanes[3].u_mid_i.y[0]_reg
    u_timing         -0.578 ns  nco_phase[0]_reg -> slips_repeat[15]_reg
    u_marker         -0.587 ns  cycle_count[0]_reg -> cycle_count[44]_reg
    loop filter registers 28, worst register-to-register slack -0.081 ns

Global route found no overflow (Metal2 53%, Metal3 51% used).

Diagnosis. Unit-level timing of the synthesized netlist with no wires showed the adders mapped as
ripple chains: the Kogge-Stone adder map was handed to the first half of ``synth`` only, which
stops before the techmap step that uses it. The slip counters shared a cycle with the phase
adder, and the placement stage had no setup repair. The interpolator's second multiply-add is
the longest logic in the block and had 1.3 ns of margin before wires.

Not checked in this run: clock tree, routing, hold (the hold figure above is from ideal clocks
with the scan controls free and means nothing yet).
