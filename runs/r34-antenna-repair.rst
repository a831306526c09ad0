r34: antenna repair of the base and revision 1
==============================================

r34 rebuilt the base and revision 1 in a working build (the base equal to
``eco/base_layout.digest``), ran the strict antenna check on their GDS, repaired the SRAM inputs
over the limit in metal and signed both levels off again. The commands::

    make gds eco1 antenna THREADS=4 BACKEND_THREADS=8
    scripts/antenna_strict.sh build/crx/antenna/crx.gds
    signoff run signoff/crx.toml -D build=build/crx -j 7 --out build/signoff/crx
    signoff run signoff/crx_eco1.toml -D base=build/crx -D build=build/crx_eco1 -j 7 \
      --out build/signoff/crx_eco1

Before the repair
-----------------

The strict check on release 1.2's finished base (``scripts/antenna_report.py``, one line a gate,
each ratio the gate's worst cumulative one)::

    FAILS  Ant.b_Metal3   244.3 against 200  gate at 407.420 90.950 in u_trace.u_trace.u_macro
    FAILS  Ant.b_Metal3   244.3 against 200  gate at 407.420 89.137 in u_trace.u_trace.u_macro
    FAILS  Ant.b_Metal3   221.5 against 200  gate at 384.470 86.502 in u_trace.u_trace.u_macro
    FAILS  Ant.b_Metal3   221.5 against 200  gate at 384.470 84.690 in u_trace.u_trace.u_macro
    FAILS  Ant.b_Metal3   220.6 against 200  gate at 384.470 90.950 in u_trace.u_trace.u_macro
    FAILS  Ant.b_Metal3   220.6 against 200  gate at 384.470 89.137 in u_trace.u_trace.u_macro
    stands Ant.b_Metal3   210.8 against 200  gate at 396.200 103.303 in u_trace.u_trace.u_macro
    stands Ant.b_Metal3   210.8 against 200  gate at 396.200 101.490 in u_trace.u_trace.u_macro
    stands Ant.b_Metal3   206.6 against 200  gate at 1031.440 410.243 in u_snapshot.u_snap_hi.u_macro
    stands Ant.b_Metal3   206.6 against 200  gate at 1031.440 408.430 in u_snapshot.u_snap_hi.u_macro
    stands Ant.b_Metal3   201.4 against 200  gate at 249.120 410.243 in u_snapshot.u_snap_lo.u_macro
    stands Ant.b_Metal3   201.4 against 200  gate at 249.120 408.430 in u_snapshot.u_snap_lo.u_macro
    FAIL antenna_strict: 12 gates at or over a cumulative antenna limit, worst 244.3 against 200;
      6 over 1.1 times it, 0 markers of other rules

Revision 1 before its repair gave the same twelve gates. The deck took 5 minutes at 4 threads.

The stage's estimate of the same inputs from the routed database, ``check_antennas``'
cumulative ratio plus the pin's own metal over its gate area (``antenna_repair.rpt``)::

    antenna round 1: net10569  u_trace.u_trace.u_macro/A_ADDR[4]        243.0 on Metal3
    antenna round 1: net10553  u_trace.u_trace.u_macro/A_ADDR[7]        220.3 on Metal3
    antenna round 1: net10657  u_trace.u_trace.u_macro/A_ADDR[6]        219.3 on Metal3
    antenna round 1: net10566  u_trace.u_trace.u_macro/A_ADDR[1]        209.5 on Metal3
    antenna round 1: net12961  u_snapshot.u_snap_hi.u_macro/A_DIN[32]   205.3 on Metal3
    antenna round 1: net12874  u_snapshot.u_snap_lo.u_macro/A_DIN[21]   200.1 on Metal3
    antenna round 1: net14778  u_snapshot.u_snap_hi.u_macro/A_ADDR[7]   185.7 on Metal3

Each of the six over 200 lies 1.2 to 1.3 below the deck's figure for its gates; the seventh,
at 185.7, is repaired because it exceeds the stage's threshold of 180. For ``A_ADDR[4]``,
``check_antennas`` itself reads 182.3 on Metal3 and passes it.

After the repair
----------------

::

    antenna: 7 nets routed again, 0 SRAM inputs over 180, worst 174.4 on Metal4
      (u_snapshot.u_snap_hi.u_macro/A_DIN[8])
    PASS antenna_strict: 0 gates at or over a cumulative antenna limit; 0 over 1.1 times it,
      0 markers of other rules                                   (base, build/crx/antenna)
    PASS antenna_strict: 0 gates at or over a cumulative antenna limit; 0 over 1.1 times it,
      0 markers of other rules                                   (revision 1, build/crx_eco1/finish)
    PASS kept: 36014 nets keep r18's wires entry for entry, 7 routed again
      (make antenna-kept)
    FAIL base-digest: .../crx/antenna/crx.odb differs from eco/base_layout.digest in wires
      (the repaired base against release 1.2's digest: every other section equal)
    PASS kept: 35983 nets keep r18's wires entry for entry, 57 routed again (34 of the base,
      23 new), 4 tie nets left without loads or wires             (make eco1-kept)
    PASS kept: 36037 nets keep r18's wires entry for entry, 7 routed again
      (revision 1 against its database before the repair)
    SIGNOFF PASS crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crx_eco1: 32 passed; not applicable: rebuilt, levels

The seven nets were routed again on Metal2 and Metal3 (1,556 um), with 0 violations in the
router's check. Sign-off's figures of the base: setup +0.036 ns at the slow corner, hold
+0.030 ns at the fast one, 44.65 mW, clock-pin slew 135.4 ps, IR drop 0.095%, DRC 0 markers,
LVS clean, 100% and 99.6% coverage, 96.7% and 85% of mutants caught; revision 1's the same with
44.66 mW. The flow's extraction gives the same worst slack in every mode and corner as before
the repair, to the picosecond.

The stage's guard (``held_route_end``) fails when a routed shape lies outside the region where
held wires were obstructions. With each SRAM pin taken at its instance's origin, as revision 1's
ECO takes standard cells, it stopped with ``net net10569 has a Metal2 shape at 408.750 129.990
um outside the region of held obstructions``; with the pins' own boxes the region holds every
new shape.

Other levels
------------

The strict check on the other 135 MHz levels as this build rebuilt them (both equal to their
digests)::

    PASS antenna_strict: 2 gates at or over a cumulative antenna limit, worst 203.4 against 200
      (revision 3, u_snapshot.u_snap_lo.u_macro)
    PASS antenna_strict: 2 gates at or over a cumulative antenna limit, worst 214.2 against 200
      (compact layout, u_tag_fifo.u_tags.u_macro)
