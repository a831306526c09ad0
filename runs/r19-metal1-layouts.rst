r19: metal revision 1, working layouts
======================================

Metal revision 1 joins spare cells on release 1.2's finished database (r18's, rebuilt from
commit 2d1c6c6's flow) to add ``CAR_LIMITS`` and the new ``ID``. The ECO is ``eco/metal1.tcl``
with its table of pins and nets in ``eco/metal1_joins.tcl``. Four layouts were made in the
working build folder before the release run r20, each judged by ``eco/functions.py`` (the
next-state function of every register against the patched RTL's netlist over 16,384 random
states) and by sign-off.

e1: first table
---------------

The first table hung the flags on the spare flops of row 1 (``spare_1_01`` and
``spare_2_01``) and buffered the stage-9 at-limit flags with the row-1 buffers of columns 2 and
3. The screen failed on three registers::

    differs: u_apb.error_hold_reg
    differs: u_apb.read_data_hold[0]_reg
    differs: u_apb.read_data_hold[1]_reg

The ``ID`` read had been taken from ``_17803_``, which a signature match had found equal to a
served read at 0x000. The match's patterns had set ``offset[5:4]`` with ``offset[11:6]``, and the
net is also low at 0x024. The error mux had its two data inputs the wrong way round.

Sign-off's timing on e1 gave setup +0.0289 ns at the slow corner against r18's +0.0361. The new
buffered flag ``rev1_car_at_high`` ran 410 um west on Metal3 at y = 204 um, beside the loop
filter's stage-7 logic, and added 2.57 fF to ``_17039_`` and 1.37 fF to ``_17011_`` on the path
into ``u_carrier.integral_7[20]``.

e2: decodes from the address registers, flags in the north spare row
--------------------------------------------------------------------

The ``ID`` decode now comes from ``_17390_`` (offset[11:2] = 0) and the ``CAR_LIMITS`` decode from
``_17359_`` and ``_17383_``, each with the write bit beside the address registers, and both are
qualified with the register file's done signal beside the response registers. The flags moved
to the spare flops of row 2 (``spare_2_01`` and ``spare_2_00``), and the at-limit flags to the
row-2 buffers of columns 3 and 2, so their long wires run west along that row. The screen passed
on all 2,935 registers, and the flow's extracted setup came back to r18's +0.036 ns.

Sign-off on e2 (logic, timing, layout and decks) passed 20 checks, with setup +0.0362 ns and
hold +0.0301 ns, and failed three::

    FAIL  frozen       7 of 16 items passed, 105 s
            fail layer/Metal1: 41 changes: _00780_ (Via1_XY new at 126.72 214.62), ...
    FAIL  routing      5 of 6 items passed, 229 s
            fail rules/Metal_Spacing/Metal2: 5 in .../routing/violations.txt: _00780_ and
            _17510_ at 128.640 276.988 um, ...
    FAIL  drc          3 of 4 items passed, 1086 s
            fail rule/M2.b: 5 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' ...

The ``[frozen]`` table listed Metal1 to Metal5 as the layers that change, and the check holds
the layers listed. It now lists ``TopVia1`` and ``TopMetal1``. The five spacing faults were new
wires that ended 0.12 to 0.17 um from a held wire's min-area patch. The router's patches are
``RECT`` entries of a wire, which the path iterator that turned held wires into obstructions
leaves out, so the router never saw them.

e3 and e4: patches as obstructions
----------------------------------

e3 read the patches from the wire's raw entries but took a path's layer by its number, one
layer above the right one, and four of the five faults stayed. A path's entry holds the layer's
database id. e4 reads that, and sign-off's routing check passed on it (6 of 6). Its timing, as
the ECO's own extraction saw it, equalled r18's in every mode and corner. The r20 release run
rebuilds e4 from a clean checkout.

What the ECO keeps
------------------

On e4, ``make eco1-kept`` compares every net's wire, entry for entry, with r18's::

    PASS kept: 35990 nets keep r18's wires entry for entry, 50 routed again (27 of the base,
    23 new), 4 tie nets removed, database build/crx_eco1b/finish/crx.odb

The 27 base nets gained or lost a pin, and the four tie nets lost their last load, so their tie
cells were left open as unused spares are. Sign-off later counted such a cell as removed, and r20
keeps their nets without wires (r20 record). With the list of nets routed again cut to one name,
the check fails and names the other 31. No cell was added, removed, moved, resized or swapped.
