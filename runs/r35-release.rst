r35: release 1.8, antenna repair
================================

r35 is the release run of release 1.8. It was made from commit 441fb3a in a fresh clone with an
empty build folder::

    make signoff

``make signoff`` ran ``scripts/release.sh`` in its two lanes, with the base's antenna stage
after revision 1 in lane a, and ``make antenna-kept`` and ``make antenna-strict-fault`` after
the base's own checks in lane b. Every level's own checks now include the strict antenna check.

Wall times
----------

From ``build/release/times.txt``, in minutes from the start:

=====  ====================================  ======  ======  ==================================
lane   step                                  start   end     result
=====  ====================================  ======  ======  ==================================
a      eco1 (base, digest, revision 1)       0.0     31.9    pass
a      antenna (the base's repair)           31.9    33.9    pass
a      compact                               33.9    60.5    pass
a      compact-digest                        60.5    61.0    pass
a      rev3                                  61.0    87.5    pass
a      rev3-digest                           87.5    88.0    pass
a      signoff-rev3                          88.0    120.6   ``SIGNOFF PASS``
a      checks-rev3                           120.6   129.9   9 of 9
a      signoff-eco1                          129.9   160.3   ``SIGNOFF PASS``
a      checks-eco1                           160.3   168.5   9 of 9
a      eco1-kept                             168.5   168.6   pass
a      eco1-links                            168.6   168.8   pass
b      grade                                 0.0     60.7    pass
b      signoff-150                           60.7    93.4    ``SIGNOFF OPEN``, as listed
b      signoff-crx                           93.4    122.6   ``SIGNOFF PASS``
b      checks                                122.6   131.4   8 of 8
b      antenna-kept                          131.4   131.6   pass
b      antenna-strict-fault                  131.6   137.6   pass
b      signoff-compact                       137.6   164.6   ``SIGNOFF PASS``
b      checks-compact                        164.6   173.0   9 of 9
b      checks-150                            173.0   182.9   9 of 10, the floorplan check open
=====  ====================================  ======  ======  ==================================

Verdicts
--------

::

    PASS base-digest: .../rc-r35/crx/finish/crx.odb matches eco/base_layout.digest
    PASS compact-digest: .../rc-r35/crx_compact/finish/crx.odb matches eco/compact_layout.digest
    PASS rev3-digest: .../rc-r35/crx_rev3/finish/crx.odb matches eco/rev3_layout.digest
    SIGNOFF PASS crx_rev3: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN crx_150 (not signed off): 28 passed; open: slack, clocks; not applicable:
      frozen, rebuilt, levels, faults
    SIGNOFF PASS crx_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS crx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    checks: 9 passed, 0 failed, 0 open and listed                        (checks-rev3)
    checks: 8 passed, 0 failed, 0 open and listed                        (checks, base)
    checks: 9 passed, 0 failed, 0 open and listed                        (checks-eco1)
    checks: 9 passed, 0 failed, 0 open and listed                        (checks-compact)
    checks: 9 passed, 0 failed, 1 open and listed                        (checks-150)
    PASS kept: 35983 nets keep r18's wires entry for entry, 57 routed again (34 of the base,
      23 new), 4 tie nets left without loads or wires                    (eco1-kept)
    PASS kept: 36014 nets keep r18's wires entry for entry, 7 routed again (7 of the base,
      0 new), 0 tie nets left without loads or wires, database build/crx/antenna/crx.odb
    PASS antenna_strict_fault: release 1.2's finished base fails, 6 gates over the limit

The base's and revision 1's repaired layouts are those of r34 wire for wire (every net's wire
compared entry for entry with ``eco/kept.tcl``: 36,021 nets of the base and 36,044 of revision
1), and sign-off gave the base r34's figures again: setup +0.036 ns, hold +0.030 ns, 44.65 mW.
Revision 3 gave r32's figures (+0.026 ns, +0.035 ns, 45.38 mW) and the grade r29's (-1.225 ns,
+0.023 ns, 53.97 mW). Each record check compared its figures with ``runs/signoff.csv`` and
passed.

The strict antenna check in each level's own checks::

    PASS antenna_strict: 0 gates at or over a cumulative antenna limit          (base)
    PASS antenna_strict: 2 gates at or over a cumulative antenna limit, worst 203.4 against 200
      (revision 3)
    PASS antenna_strict: 0 gates at or over a cumulative antenna limit          (revision 1)
    PASS antenna_strict: 2 gates at or over a cumulative antenna limit, worst 214.2 against 200
      (compact layout)

    PASS antenna_strict: 4 gates at or over a cumulative antenna limit, worst 207.2 against 200
      (grade: two gates of u_trace at 207.2, two of u_snap_lo at 200.7 on Metal4)

The run took 182 minutes. The grade's floorplan check stays open on its loop regions, as
``scripts/open_checks`` lists it.
