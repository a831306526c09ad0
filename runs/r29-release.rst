r29: release 1.5, the 150 MHz speed grade
==========================================

r29 is the release run of the speed grade beside the three 135 MHz levels. It was made from
commit 32f4eae in a fresh clone with an empty build folder::

    make signoff SIGNOFF_FLAGS=--record
    make views-compact
    make views-fault VIEW_BUILD=build/crx_compact SIGNOFF_OUT=build/signoff/crx_compact
    make views
    make views-fault
    make views-150
    make views-fault VIEW_BUILD=build/crx_150 SIGNOFF_OUT=build/signoff/crx_150

``make signoff`` ran ``scripts/release.sh`` in two lanes: lane a built the base, held it to
r18's digest, built revision 1 and the compact layout, held that to r24's digest, and signed
off the compact layout and revision 1; lane b built the grade and signed off it and the base.
Each backend ran at its pinned thread count (8 in lane a, 7 for the grade).

Wall times
----------

From ``build/release/times.txt``, in minutes from the start:

=====  ===================  ======  ======  ================================================
lane   step                 start   end     result
=====  ===================  ======  ======  ================================================
a      eco1 (base, digest,  0.0     27.9    pass
       revision 1)
a      compact              27.9    51.6    pass
a      compact-digest       51.6    51.9    pass
b      grade                0.0     55.1    pass
b      signoff-150          55.1    55.1    error, see below
a      signoff-compact      51.9    80.3    ``SIGNOFF PASS``
b      signoff-crx          55.1    86.3    ``SIGNOFF PASS``
b      checks               86.3    88.9    7 of 7
b      checks-150           88.9    92.4    6 pass, 2 without SPEF, 1 open
a      signoff-eco1         80.3    112.3   ``SIGNOFF PASS``
a      checks-eco1          112.3   115.7   8 of 8
a      checks-compact       115.7   118.6   8 of 8
a      eco1-kept            118.6   118.7   pass
a      eco1-links           118.7   118.9   pass
=====  ===================  ======  ======  ================================================

The whole run took 118 minutes, well inside the five hours allowed. By level, the flows took
27.9 (base and revision 1), 23.7 (compact) and 55.1 minutes (grade), and the sign-offs 28.4
(compact), 31.2 (base), 32.0 (revision 1) and about 37 minutes (grade, rerun below).

The grade's sign-off
--------------------

The first sign-off of the grade stopped at once::

    SIGNOFF ERROR: signoff/pending: crx_150:floorplan must name one check of this configuration

The pending list held a row for the project's own floorplan check, which sign-off does not know.
Commit 36e498e moved that row to ``scripts/open_checks``, the list that the project's own checks
read for a level's open items. The clone was brought to that commit (it changes only the two
lists and ``scripts/run_checks.sh``), and the grade's sign-off and its own checks were run
again on the same build::

    signoff run signoff/crx_150.toml -D build=build/crx_150 -j 6 --record
    make checks-150

So the grade's verdict comes from commit 36e498e, and ``make signoff`` itself ended with an
error status. The three 135 MHz levels are not touched by the change.

Verdicts
--------

::

    PASS base-digest: .../rc-r29/crx/finish/crx.odb matches eco/base_layout.digest
    PASS compact-digest: .../rc-r29/crx_compact/finish/crx.odb matches eco/compact_layout.digest
    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crx_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS crx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN crx_150 (not signed off): 27 passed; open: slack, clocks; not applicable:
      frozen, rebuilt, levels, faults, record
    checks: 7 passed, 0 failed, 0 open and listed        (the base)
    checks: 8 passed, 0 failed, 0 open and listed        (revision 1)
    checks: 8 passed, 0 failed, 0 open and listed        (the compact layout)
    PASS kept: 35990 nets keep r18's wires entry for entry, 50 routed again ...

The base and the compact layout matched their digests, so their layouts, and with them every
figure of revision 1 and the compact layout, are r24's. ``--record`` rewrote the rows of the
three 135 MHz levels with the same figures and added ``crx_150``'s 15 figures to
``runs/signoff.csv``.

The grade
---------

The grade's routed database came out byte for byte equal to layout C of r28, so r28's figures
hold::

    figures: ... synth_cells=27761 die_area_um2=1.4168e+06 cell_area_um2=5.6979e+05
      wire_length_um=2.089e+06 power_mw=53.973 period_ns=6.666 setup_slack_ns=-1.2252
      hold_slack_ns=0.023396 ...

Slack and clocks are open, each with its row in ``signoff/pending``; lock, design, bench,
coverage, mutants, gate simulation, equivalence, structure, crossings, DRC, LVS, antenna, IR
drop (1.26 mV), power (53.97 mW against the 55.5 mW goal) and the rest passed.

Views
-----

``make views``, ``make views-compact`` and ``make views-150`` passed every port group at every
corner, and the abstract and SDC checks (18 verdict lines each). Each views-fault case failed as
required, on ``act_cmd[7]`` at the slow corner: +44.9 ps (revision 1), +42.4 ps (compact) and
+37.7 ps (grade). The grade's LEF, Liberty and SDC name the layout ``crx_150`` in their headers,
and its SDC carries the 6.666 ns period. The footprint check on the hand-off LEFs
(``make footprint FOOTPRINT_REF_LEF=build/crx_eco1/views/crx.lef
FOOTPRINT_LEF=build/crx_150/views/crx.lef``) passed: 249 pins, 457 shapes and 210 supply
TopMetal1 shapes equal.

The grade's own checks, run again after its sign-off::

    PASS loop_filter_slack: loop_filter_slack_ns 0.076, ... SPEF build/signoff/crx_150/parasitics/slow_1p08V_125C.spef
    PASS clock_tree_figures: utilization start 52.94% (target 53.00%, crx_150 layout) now 66.61%,
      port-register skew clk 0.827 ns pclk 0.049 ns, insertion min/mean/max clk 1.624/2.256/3.300 ns ...
    OPEN floorplan: loop_loops, loop_command, crx_150 layout, ... (listed in scripts/open_checks)
    PASS footprint: SIZE 2661.6 BY 532.32, 249 pins, 457 shapes and 210 supply TopMetal1 shapes equal ...
    checks: 8 passed, 0 failed, 1 open and listed

Not run in r29: the scenes check, the integration tables and the corner figures of the grade.
