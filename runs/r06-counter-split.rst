r06: symbol counter split, the current layout
=============================================

After r05 the only setup miss was the marker's 46-bit symbol counter. Its increment now runs in
two 23-bit halves, with the carry into the high half taken from a register that is set one count
ahead, so every count is the same as before (the bench passes all twelve runs, and the sign-off
RTL and equivalence checks pass on the new layout). The layout was rebuilt from synthesis with
the flow of r05 (``make gds BUILD=build/crx6``, 4 and 8 threads: place 191 s, clock tree 211 s,
routing about 20 minutes, finish 47 s), and judged by a whole ``signoff run ... --record``.

Sign-off::

    FAIL  slack   fail setup/func/slow_1p08V_125C: -0.05999 ns (at least 0),
                  u_interp_bank.lanes[3].u_on_i.y[7]_reg/Q to u_timing.integral_step_6[18]_reg/D;
                  3 of 6119 endpoints miss, by 0.105 ns in all
    FAIL  clocks  fail slew/func/typ_1p20V_25C: 155.47 ps (at most 150), sym_valid_reg/CLK;
                  1 of 2895 pins over

Every other check passed: DRC (0 markers, 36 minutes), LVS, routing, antenna, grid, IR drop,
power, equivalence, RTL match, gate simulation, bench, coverage, mutants, crossings, structure,
electrical and the constraint checks. The run wrote ``runs/signoff.csv``.

==============================  ===============================
figure                          r06
==============================  ===============================
setup, func, slow/typ/fast      -0.060 / +1.598 / +2.174 ns
hold, func, slow/typ/fast       +0.158 / +0.106 / +0.068 ns
hold, shift, fast               +0.080 ns
clock latency, skew (slow)      2.40 ns, 0.60 ns
port-register skew              0.162 ns
clock slew (typical)            155 ps at one pin, limit 150
power, workload                 60.1 mW (clock 23.9 mW)
static IR drop                  1.33 mV, 0.11%
utilization                     64.8%
logic cells                     27,781
wire length, vias               1.61 m, 235,442
DRC, router violations          0, 0
==============================  ===============================

The counter left the critical list, and the worst path is again a stage-6 error sum, now the
timing loop's. Global route had no overflow (Metal2 57%, Metal3 58%). The project's own checks
on this layout: scan shift through all eight chains (405, 402 x 5, 398 and 82 flops), no control
output unknown after reset on the RTL and the final netlist, netlist latency 9 edges equal to
the RTL's, port-register skew 0.197 ns (``clk``) and clock insertion 1.52 to 2.13 ns at the
slow corner with the flow's own extraction. The loop-filter script gives -0.134 ns with the
sign-off run's slow SPEF, from ``u_carrier.integral_6`` to ``u_carrier.integ``, because the
stage-6 clock arrives 0.69 ns after the integrator's there, while the sign-off slack check lists
no miss at the integrator. That difference is not explained yet.

Not done: an ECO on the routed database for the three setup endpoints and the one clock pin.
