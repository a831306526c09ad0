r36: default inputs of two own checks
=====================================

r36 ran two of the project's own checks with no argument, on a working build of the base, once
with the scripts of release 1.8 (commit 382228e) and once with their defaults taken from the
level's newest database and netlist, the order that ``make checks`` uses
(``newest_database`` and ``newest_netlist`` in ``scripts/check_common.sh``). No layout changed.
The commands::

    make antenna                      # release 1.2's base, then its antenna repair
    make antenna-strict               # ANTENNA_GDS unset
    make reset-x                      # CHECK_NETLIST unset
    make antenna-strict-fault

``make antenna-strict`` with release 1.8's script read the finish stage's GDS,
``build/crx/finish/crx.gds``, release 1.2's layout before the repair::

    FAIL antenna_strict: 12 gates at or over a cumulative antenna limit, worst 244.3 against 200;
      6 over 1.1 times it, 0 markers of other rules

With the default taken from the newest database it read ``build/crx/antenna/crx.gds``, the
base's signed-off layout (KLayout's log names the input)::

    PASS antenna_strict: 0 gates at or over a cumulative antenna limit; 0 over 1.1 times it,
      0 markers of other rules

Each run of the deck took 6 minutes 17 seconds.

``make reset-x`` with release 1.8's script simulated the synthesized netlist,
``build/crx/synth/crx.v``, although the Makefile and the verification plan give it the final
netlist. With the newest netlist it simulated ``build/crx/antenna/crx.v``. Both passed with 737
samples on the RTL and 737 on the netlist, no control output unknown.

With no database or netlist in the build folder (``CHECK_BUILD=build/none``) both scripts now
fail: ``FAIL antenna_strict: no stage database in build/none`` and ``FAIL reset_x: no netlist in
build/none``.

``make antenna-strict-fault``, which names release 1.2's finished GDS itself, still fails that
layout as it must::

    PASS antenna_strict_fault: release 1.2's finished base fails, 6 gates over the limit
