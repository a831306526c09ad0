r31: release 1.6, revision 2
============================

r31 is the release run of revision 2 beside the four levels of release 1.5. It was made from
commit e80631f in a fresh clone with an empty build folder::

    make signoff SIGNOFF_FLAGS=--record
    make views-rev2
    make views-fault VIEW_BUILD=build/crx_rev2 RUN=crx_rev2
    make footprint FOOTPRINT_DB=build/crx_rev2/finish/crx.odb

``make signoff`` ran ``scripts/release.sh`` in two lanes. Lane a built the base and held it to
r18's digest, built revision 1, the compact layout (held to r24's digest) and revision 2 (held
to r30's digest), and signed off revision 2 and revision 1. Lane b built the grade and signed
off the grade, the base and the compact layout. Each backend ran at its pinned thread count (8
in lane a, 7 for the grade). For its first 40 minutes the machine also carried a CI run and
r30's sign-off, so the base's and the grade's flows took longer than in r29 (42.5 and 75.8
minutes against 27.9 and 55.1). ``make signoff`` ended with status 0.

Wall times
----------

From ``build/release/times.txt``, in minutes from the start:

=====  ====================================  ======  ======  ==================================
lane   step                                  start   end     result
=====  ====================================  ======  ======  ==================================
a      eco1 (base, digest, revision 1)       0.0     42.5    pass
a      compact                               42.5    69.4    pass
a      compact-digest                        69.4    69.9    pass
a      rev2                                  69.9    96.9    pass
a      rev2-digest                           96.9    97.4    pass
a      signoff-rev2                          97.4    131.7   ``SIGNOFF PASS``
a      checks-rev2                           131.7   135.1   8 of 8
a      signoff-eco1                          135.1   168.7   ``SIGNOFF PASS``
a      checks-eco1                           168.7   171.9   8 of 8
a      eco1-kept, eco1-links                 171.9   172.3   pass
b      grade                                 0.0     75.8    pass
b      signoff-150                           75.8    109.1   ``SIGNOFF OPEN``, as listed
b      signoff-crx                           109.1   142.9   ``SIGNOFF PASS``
b      checks                                142.9   146.3   7 of 7
b      signoff-compact                       146.3   178.9   ``SIGNOFF PASS``
b      checks-compact                        178.9   182.4   8 of 8
b      checks-150                            182.4   186.2   8 pass, 1 open and listed
=====  ====================================  ======  ======  ==================================

The whole run took 186 minutes. Revision 2's flow took 27.0 minutes and its sign-off 34.3.

Verdicts
--------

::

    PASS base-digest: .../rc-r31/crx/finish/crx.odb matches eco/base_layout.digest
    PASS compact-digest: .../rc-r31/crx_compact/finish/crx.odb matches eco/compact_layout.digest
    PASS rev2-digest: .../rc-r31/crx_rev2/finish/crx.odb matches eco/rev2_layout.digest
      (6 sections, 970147 lines, 2744114 wire entries; digest from ... run r30)
    SIGNOFF OPEN crx_150 (not signed off): 27 passed; open: slack, clocks; not applicable:
      frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crx_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS crx_rev2: 30 passed; not applicable: frozen, rebuilt, levels, record

The base, the compact layout and revision 2 came out byte for byte as their digests hold.
Revision 1 and the grade have no digest, and gave the same sign-off figures as r29 (the grade:
setup -1.225 ns, hold +0.023 ns, 53.97 mW). Sign-off's ``--record`` wrote the same 15 figures of
``crx_rev2`` as r30 and left every other level's rows in ``runs/signoff.csv`` unchanged.

Revision 2's views, written after the run, failed their check at the slow corner's samples as
in r30 (``smp_i[44]`` setup +5.4 ps and hold -5.8 ps, ``smp_q[42]`` hold -5.6 ps, against 5 ps),
and passed at every other port group and corner. Its fault case failed as it must
(``act_cmd[7] max +43.6 ps``). The footprint check passed against the rebuilt revision 1: 249
pins, 457 pin shapes and 210 TopMetal1 supply shapes equal. The views of the other levels were
not written again in r31, since their layouts equal r29's.
