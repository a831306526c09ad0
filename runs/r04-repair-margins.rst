r04: repair margins and repeaters on long nets
==============================================

r03 lost about 0.45 ns of setup between the estimates at the clock tree and sign-off's extracted
wires (max RC), and its 30 ps hold margin was used up the same way. Two SRAM write-data pins were
driven with slow edges by hold delay cells 270 um away, and one read-data pin saw 80 fF.

Changes: setup repair after the tree keeps a 0.3 ns margin, hold repair 0.08 ns, and design
repair 20% of slew and capacitance, at the tree and again at global route. Every repair puts
repeaters on nets longer than 250 um, so that a long adder output no longer reaches the router
as one weak wire. The shift constraints bound the bridge crossings and reset pins as function
mode does.

Sign-off (``signoff run``, 7 cores)::

    FAIL  slack  fail setup/func/slow_1p08V_125C: -0.17625 ns (at least 0),
                 u_interp_bank.lanes[3].u_on_i.y[7]_reg/Q to u_carrier.prop_6[15]_reg/D;
                 27 of 6117 endpoints miss, by 1.995 ns in all

=========================  ================  ================
figure                     r03               r04
=========================  ================  ================
setup, func, slow          -0.305 ns (34)    -0.176 ns (27)
hold, func, fast           +0.009 ns         met
hold, shift                -1.398 ns         met
SRAM pin slew and load     6 and 3 over      none over
structure, crossings       failed            passed
=========================  ================  ================

The remaining misses all end in stage 6 of the carrier loop, fed from interpolants all along the
strip. The stage-6 clock arrives about 0.2 ns before the interpolators' stage-5 clock, since the
tree balances gated branches only coarsely.
