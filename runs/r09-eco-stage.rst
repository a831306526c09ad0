r09: request bound and the ECO stage
====================================

This layout has the RTL of r08, the two-period bound on the APB request's holding registers,
and the new ECO stage between routing and fill. The stages up to routing ran with ``make gds
BUILD=build/crx9`` (place 4 minutes, clock tree 201 s, routing about 25 minutes). The ECO and
fill stages then ran with their commands from the Makefile (``flow/eco.tcl``, 31 minutes, of
which 14 were detailed routing, and ``flow/finish.tcl``, 74 s). The layout was judged by a
whole ``signoff run -D build=build/crx9``.

The ECO stage reads the routed wires with sign-off's corner capacitance and the flow's own
Liberty, which reads long paths about 4% slower than the copy that sign-off reads. Its report::

    == routed, extracted
    slow  setup wns  -0.453 ns  tns   -18.778 ns  hold wns   0.140 ns
    clock pins over 140 ps at typ: 2
      sym_mark_reg/CLK                                    220.2 ps
    == repaired, before routing
    slow  setup wns  -0.046 ns  tns    -0.049 ns  hold wns   0.140 ns
    == after ECO, extracted
    slow  setup wns  -0.117 ns  tns    -0.583 ns  hold wns   0.097 ns
    fast  setup wns   1.999 ns  tns     0.000 ns  hold wns   0.006 ns
    clock pins over 140 ps at typ: 0

It resized 276 cells on the worst setup paths and split the two clock nets that fed the
south-edge symbol registers, which sat about 1,200 um from their drivers, with a new
``sg13g2_buf_16`` halfway. Routing again from the global routes cost about 70 ps of the
repaired slack.

A first whole sign-off run failed its slack and clocks checks only because nothing was left
under their pending rows, and crossings passed with the shift-mode entry removed. With the
pending list emptied, the whole run ``signoff run signoff/crx.toml -D build=build/crx9
--record`` ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 2371 s
    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. Hold is +0.043 ns at the fast corner, the worst clock-pin slew
51.2 ps at the typical corner, power 60.8 mW and the static drop 0.10%. The project's six own
checks and the check of the hand-off views (``make views``, every Liberty model within 1 ps of
flat timing at the ``sym_*`` ports) pass on this layout. With sign-off's Liberty
and slow SPEF, the worst setup slack is +0.075 ns (``u_carrier.prop_6[18]_reg``), and the
loop-filter script reads +0.194 ns.

==============================  ===============  ===============
figure                          r08              r09
==============================  ===============  ===============
setup, func, slow               -0.410 ns        +0.075 ns
clock slew (typical), worst     155.9 ps         51.2 ps
loop-filter slack (own script)  +0.149 ns        +0.194 ns
crossings                       fail (entry)     pass
==============================  ===============  ===============

This layout's clock tree was built with the single skew cell per loop of r06, so it does not
rebuild from the clock-tree script of r10.
