r08: reset reports, slip output and the review's test cases
===========================================================

This layout carries two design changes from the second reading of the plan (design review
DR-11 and DR-12). Each reset now reaches the other half of the APB bridge only as a flag that the
other clock samples through two stages, and the timing loop's slips leave the block on a new
output, ``sym_slip[1:0]``. It was built from synthesis with the flow of r06 (``make gds
BUILD=build/crx8``: place 207 s, clock tree 260 s, routing 1,971 s, finish 71 s) and judged by
a whole ``signoff run -D build=build/crx8``, without ``--record``.

Sign-off::

    FAIL  crossings  fail other/rst_n: rst_n, presetn: matches no crossing that an earlier
                     entry has not taken
    OPEN  slack      fail setup/func/slow_1p08V_125C: -0.40964 ns (at least 0),
                     u_interp_bank.lanes[3].u_on_q.y[0]_reg/Q to u_carrier.prop_6[22]_reg/D;
                     43 of 6171 endpoints miss, by 9.996 ns in all
    OPEN  clocks     fail slew/func/typ_1p20V_25C: 155.91 ps (at most 150),
                     u_timing.slip_stage[3]_reg/CLK; 1 of 2920 pins over

The new reset-report synchronizers passed the crossings check. The one failure there was the
shift-mode entry for the reset pins. Sign-off does not search shift mode for crossings, and the
shift constraints now hold both pins at 1, so the entry matched nothing and was removed.

Two groups of paths missed setup. Five endpoints of the carrier loop's stage-6 error sum
(``u_carrier.prop_6`` and ``integral_6``) miss by up to 0.41 ns. Their path runs from lane 3's
on-time Q interpolant through the four-lane sum, then about 0.65 ns of buffered wire east to the
shifters in front of the registers. The useful-skew cell behind that stage's clock gate added
0.33 ns, which only cancelled the tree's own skew between the two branches. The second group
runs from the APB address holding registers through the register decode into an SRAM enable
(``u_snapshot.u_snap_hi.u_macro/A_MEN``, -0.28 ns) and the read mux (``u_apb.read_data_hold``,
-0.07 ns). Those were bound to one ``clk`` period, but the ``clk`` half uses the registers only
after the request has passed both synchronizer stages, so the bound is now two periods, with
the reason beside it in the function constraints.

The clock-slew miss sits on the new slip pipeline's registers, which hang on a long leaf of the
``clk`` tree near the south edge, as ``sym_valid_reg`` did in r06.

The loop-filter script, now reading the same Liberty as sign-off and a SPEF checked against the
database, gives +0.149 ns on this layout with the sign-off run's slow SPEF. The -0.134 ns of r06
came from the kit's slow Liberty, whose cells are about 4% slower on that path than the copy
that sign-off reads.

==============================  ===============================
figure                          r08
==============================  ===============================
setup, func, slow               -0.410 ns, 43 endpoints
hold                            met
clock slew (typical)            155.9 ps at one pin, limit 150
logic cells                     28,019
loop-filter slack (own script)  +0.149 ns
==============================  ===============================

Every other check that had finished when the next layout was started passed, LVS, equivalence,
RTL match, gate simulation, mutants, power and IR drop among them.
