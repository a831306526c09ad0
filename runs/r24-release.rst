r24: release 1.4, the compact layout
====================================

r24 is the release run of the compact layout. It was made from commit 3cd2d0e in a fresh clone
with an empty build folder::

    make signoff SIGNOFF_FLAGS=--record
    make views
    make views-fault
    make views-compact
    make views-fault VIEW_BUILD=build/crx_compact SIGNOFF_OUT=build/signoff/crx_compact
    make power-table clock-table corner-figures trunk-picture RUN=r24 \
      VIEW_BUILD=build/crx_compact SIGNOFF_OUT=build/signoff/crx_compact TABLES_OUT=build/crx_compact/tables
    make scenes-check SCENES_DATABASE=build/crx_compact/finish/crx.odb SIGNOFF_OUT=build/signoff/crx_compact BUILD=build/crx_compact
    make region-budget REGION_DATABASE=build/crx_compact/finish/crx.odb
    make base-digest-fault

``make signoff`` built the compact layout's flow beside the base's. It rebuilt the base and
compared it with the digest of r18's layout before revision 1 was made on it::

    PASS base-digest: .../rc-r24/crx/finish/crx.odb matches eco/base_layout.digest
      (6 sections, 946401 lines, 2650943 wire entries; ...)

It then built revision 1 (the patched copy, its synthesis and the ECO stage), signed off the
three levels in turn and ran each level's own checks. It ended::

    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crx_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS crx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 7 passed, 0 failed        (the base)
    checks: 8 passed, 0 failed        (revision 1, with the floorplan check)
    checks: 8 passed, 0 failed        (the compact layout, floorplan check in compact mode)
    PASS kept: 35990 nets keep r18's wires entry for entry, 50 routed again ...

with nothing pending. ``--record`` added ``crx_compact``'s figures to ``runs/signoff.csv`` and
left the rows of ``crx`` and ``crx_eco1`` as r20 wrote them, since their figures did not
change. The new scan links of revision 1 keep a shift hold of 0.192 ns at the least.

The compact layout
------------------

The compact layout's finished database and DEF came out byte for byte equal to r23's, so every
figure of r23 holds for r24. Sign-off gave::

    figures: ... die_area_um2=1.2032e+06 core_area_um2=1.1402e+06 cell_area_um2=5.0955e+05
      wire_length_um=1.5477e+06 power_mw=43.82 period_ns=7.407 setup_slack_ns=0.047995
      hold_slack_ns=0.00734 timed_endpoints=15184 ...

with its bench, coverage (100% of lines, 99.6% of branches), mutants (29 of 30 and 17 of 20,
revision 1's four survivors), gate simulation, equivalence with the patched RTL synthesized
again, DRC, LVS, IR drop (1.14 mV) and the die-area and power goals passing. Its own checks read
its own inputs::

    PASS scan_shift: 8 chains (411/407/407/407/407/407/403/86 flops) shift out after exactly their
      length ..., database build/crx_compact/finish/crx.odb
    PASS loop_filter_slack: loop_filter_slack_ns 0.516, database build/crx_compact/finish/crx.odb,
      SPEF build/signoff/crx_compact/parasitics/slow_1p08V_125C.spef
    PASS clock_tree_figures: utilization start 62.70% (target 62.70%, compact layout) now 73.46%,
      port-register skew clk 0.079 ns pclk 0.030 ns, ... mean clk insertion at the registers 1.914 ns
    PASS netlist_latency: latency_cycles 10 on build/crx_compact/finish/crx.v, equal to the RTL and
      bench of build/crx_eco1/src/design.json, limit 10
    PASS floorplan: 28 items of the compact layout, chains 0:clk:411 ... 7:pclk:86, spare flops 22
      off the chains with RESET_B tied, 0 used, database build/crx_compact/finish/crx.odb

The floorplan check's region items read band 69.4%, east 64.5% and strip 57.8%, 90.2% of the
latency-free units' logic in the band and 98.2% of the lanes' east of the north row.

Views
-----

``make views-compact`` wrote the compact layout's views into ``build/crx_compact/views``, each
naming ``layout crx_compact`` in its header. The abstract check passed, both SDCs read without a
warning, and the models matched the compact's flat timing at every port group and corner within
3.0 ps (``smp_q[45]`` at the slow corner). With ``act_cmd[7]``'s late arcs scaled by 1.01 the
check fails, as it must (``act_cmd[7] max +42.4 ps``). ``make views`` on revision 1 passed in the
same way, and its fault case failed with ``+44.9 ps`` as on r20. ``make scenes-check`` put the
flow's slack within 3.0 ps of sign-off's in every mode and corner of the compact layout.

========================================  ======================  ======================
figure                                    compact (r24)           revision 1 (r20)
========================================  ======================  ======================
mean ``clk`` insertion, slow corner       1.883 ns                1.942 ns
the same, typical and fast                1.193 and 0.801 ns      1.24 and 0.83 ns
clock-pin slew, typical corner            100.3 ps                135.2 ps
hold at the fast corner, samples          +0.120 ns               +0.193 ns
hold at the fast corner, APB inputs       +0.105 ns               +0.111 ns
hold at the fast corner, symbols          +0.131 ns               +0.127 ns
hold at the fast corner, actuator         +0.660 ns               +0.753 ns
hold at the fast corner, APB outputs      +0.133 ns               +0.122 ns
========================================  ======================  ======================

The base digest's fault case was run on the clone's base and failed in every chunk of the
instances, as in the digest's own test::

    FAIL base-digest: .../crx/digest/fault/crx.odb differs from eco/base_layout.digest in instances
      (87793 lines, digest 87793, 88 of 88 chunks differ: ...)
    PASS base-digest-fault: the base moved by one site fails the comparison

Not run
-------

The integration tables of revision 1 were not generated again, since its layout and sign-off
did not change from r20. DRC density was not checked on any layout.
