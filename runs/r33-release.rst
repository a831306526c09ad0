r33: release 1.7, revision 3
============================

r33 is the release run of revision 3 beside the other four levels. It was made from commit
c9ad153 in a fresh clone with an empty build folder::

    make signoff SIGNOFF_FLAGS=--record

``make signoff`` ran ``scripts/release.sh`` in two lanes, revision 3 in place of revision 2 in
lane a. The machine was slower than in r31 (the base's flow and revision 1 took 68 minutes
against 42.5, the grade 138 against 76), so the run had not ended when the session's time ran
out, and it was stopped after 256 minutes, during revision 1's sign-off in lane a, once lane b had
ended the base's own checks. Revision 1's sign-off, its own checks and ``eco1-kept`` had been
started by hand at 136 minutes in the same clone, with the same command and 4 threads into a
folder of their own (``build/signoff-extra/crx_eco1``), and they finished.

Wall times
----------

From ``build/release/times.txt``, in minutes from the start:

=====  ====================================  ======  ======  ==================================
lane   step                                  start   end     result
=====  ====================================  ======  ======  ==================================
a      eco1 (base, digest, revision 1)       0.0     68.1    pass
a      compact                               68.1    121.5   pass
a      compact-digest                        121.5   122.2   pass
a      rev3                                  122.2   174.6   pass
a      rev3-digest                           174.6   175.3   pass
a      signoff-rev3                          175.3   233.3   ``SIGNOFF PASS``
a      checks-rev3                           233.3   239.2   8 of 8
a      signoff-eco1                          239.2   n/a     stopped
b      grade                                 0.0     137.6   pass
b      signoff-150                           137.6   197.6   ``SIGNOFF OPEN``, as listed
b      signoff-crx                           197.6   248.6   ``SIGNOFF PASS``
b      checks                                248.6   255.5   7 of 7
=====  ====================================  ======  ======  ==================================

Verdicts
--------

::

    PASS base-digest: .../rc-r33/crx/finish/crx.odb matches eco/base_layout.digest
    PASS compact-digest: .../rc-r33/crx_compact/finish/crx.odb matches eco/compact_layout.digest
    PASS rev3-digest: .../rc-r33/crx_rev3/finish/crx.odb matches eco/rev3_layout.digest
      (6 sections, 962916 lines, 2712215 wire entries; digest from ... run r32)
    SIGNOFF PASS crx_rev3: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN crx_150 (not signed off): 27 passed; open: slack, clocks; not applicable:
      frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crx_eco1: 32 passed; not applicable: rebuilt, levels   (by hand, 4 threads)
    checks: 8 passed, 0 failed, 0 open and listed                        (checks-rev3)
    checks: 7 passed, 0 failed, 0 open and listed                        (checks, base)
    checks: 8 passed, 0 failed, 0 open and listed                        (checks-eco1, by hand)
    PASS kept: 35990 nets keep r18's wires entry for entry

Revision 3 came out byte for byte as r32, and sign-off's ``--record`` wrote its 15 figures to
``runs/signoff.csv``, equal to r32's. Revision 1's hand-made run compared its figures with its
rows and passed the record check. The base, the compact layout and revision 3 equal their
digests, and the grade gave r29's figures again (setup -1.225 ns, hold +0.023 ns, 53.97 mW).

Not run in r33: the compact layout's sign-off and own checks, the grade's own checks and
``eco1-links``. The compact layout equals its digest, so its layout is the one that r31 signed off with their own
checks passing, at commit e80631f, whose flow and sign-off configuration for those levels
r33's commit does not change for that level. ``make footprint`` against revision 1 as r33 rebuilt it passed
for revision 3 (249 pins, 457 pin shapes and 210 TopMetal1 supply shapes equal).
