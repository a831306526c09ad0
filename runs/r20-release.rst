r20: release 1.3, metal revision 1
==================================

r20 is the release run of metal revision 1. It was made from commit 9aec5ba in a fresh clone
with an empty build folder::

    make signoff SIGNOFF_FLAGS=--record
    make views
    make pin-table scan-table clock-table model-table ir-table power-table RUN=r20
    make views-fault
    make corner-figures
    make scenes-check

The tables were then spliced into the integration notes and the README of the working checkout
with ``make splice-tables``, and ``make eco1-spares``, ``make eco1-picture`` and
``make eco1-trace`` were run there on the clone's build folder.

``make signoff`` rebuilt the base, whose finished database came out byte for byte equal to
r18's, built revision 1 from it (``make eco1``: the patched copy, its synthesis and the ECO
stage, 146 s), and ran sign-off on both, the project's own checks on both, and the revision's
kept-wires and new-link checks. It ended::

    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crx_eco1: 31 passed; not applicable: rebuilt, levels, record
    checks: 7 passed, 0 failed        (the base)
    checks: 8 passed, 0 failed        (revision 1, with the floorplan check)

with nothing pending, and ``--record`` wrote ``crx_eco1``'s figures beside ``crx``'s in
``runs/signoff.csv``. Sign-off of ``crx_eco1`` gave setup +0.036174 ns, hold +0.030065 ns and
44.658 mW, with its bench, coverage (100% of lines, 99.6% of branches), mutants (29 of 30 and 17
of 20, the four survivors of release 1.2), gate simulation from four starts on both netlists,
equivalence with the patched RTL synthesized again, the fault that drops the flags' reset, DRC,
LVS, IR drop (1.14 mV) and the frozen check all passing.

First attempt
-------------

The first attempt, from commit 6f300d9, ended with two faults. Sign-off of ``crx_eco1`` failed
its goals::

    FAIL  goals        8 of 9 items passed, 0 s
            fail cells_removed: 4 (at most 0)
    SIGNOFF FAIL crx_eco1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, record

The ECO had disconnected the four tie cells whose every load it joined, and a cell with no
connection reads as removed in the netlist. They now keep their nets, which lose only their
wires. The base's own checks read revision 1's SPEF, because ``make views`` had made revision 1
the default sign-off folder, and loop-filter slack and the clock figures stopped on the
mismatch. The base's checks now read ``BASE_SIGNOFF_OUT``. Both fixes are in 9aec5ba, and the
layout's wires and timing did not change.

Spares and nets
---------------

``make eco1-spares`` lists the 23 spare cells joined, each with its place in um:

=====================  ====================  ===============  ==============================================
instance               cell                  place            function
=====================  ====================  ===============  ==============================================
``spare_2_01_nor2``    ``sg13g2_nor2_1``     318.76 325.08    offset 0x00C (``_17359_``, ``_17383_``)
``spare_2_01_nand2``   ``sg13g2_nand2_1``    315.84 325.08    read at 0x00C, with ``_17400_`` (write low)
``spare_2_01_buf``     ``sg13g2_buf_4``      332.16 328.86    drives it west
``spare_2_01_o21ai``   ``sg13g2_o21ai_1``    322.08 325.08    read at 0x000 (``_17390_``, ``_17400_``)
``spare_1_01_buf``     ``sg13g2_buf_4``      332.64 204.12    drives it west
``spare_1_00_mux2``    ``sg13g2_mux2_1``     136.80 200.34    served read of 0x00C, low (``net10107``, done)
``spare_1_00_inv``     ``sg13g2_inv_2``      131.04 207.90    served read of 0x00C
``spare_1_00_nand2``   ``sg13g2_nand2_1``    118.08 207.90    done, low
``spare_1_00_nor2``    ``sg13g2_nor2_1``     114.72 204.12    served read of 0x000
``spare_1_00_a21oi``   ``sg13g2_a21oi_1``    120.00 207.90    bit 0 keep term
``spare_1_00_xnor2``   ``sg13g2_xnor2_1``    127.20 207.90    bit 0 into ``read_data_hold[0]``
``spare_2_00_a21oi``   ``sg13g2_a21oi_1``    120.00 325.08    bit 1 keep term
``spare_2_00_xnor2``   ``sg13g2_xnor2_1``    124.80 325.08    bit 1 into ``read_data_hold[1]``
``spare_2_00_mux2``    ``sg13g2_mux2_1``     136.80 325.08    error into ``error_hold``
``spare_2_03_buf``     ``sg13g2_buf_4``      732.96 325.08    stage-9 ``at_high`` to the west
``spare_2_01_a21oi``   ``sg13g2_a21oi_1``    319.68 325.08    ``high_seen`` set and clear, low
``spare_2_01_inv``     ``sg13g2_inv_2``      331.20 332.64    ``high_seen`` next state
``spare_2_01_flop``    ``sg13g2_sdfrbpq_1``  318.24 317.52    ``high_seen`` (``u_regs.car_limits[0]``)
``spare_2_02_buf``     ``sg13g2_buf_4``      529.44 325.08    stage-9 ``at_low`` to the west
``spare_2_00_inv``     ``sg13g2_inv_2``      131.04 328.86    ``at_low``, low
``spare_2_00_nand2``   ``sg13g2_nand2_1``    116.16 325.08    ``low_seen`` kept, low
``spare_2_00_o21ai``   ``sg13g2_o21ai_1``    122.40 325.08    ``low_seen`` next state
``spare_2_00_flop``    ``sg13g2_sdfrbpq_1``  118.56 321.30    ``low_seen`` (``u_regs.car_limits[1]``)
=====================  ====================  ===============  ==============================================

The pins and nets of each are in ``eco/metal1_joins.tcl``. The flag flops' resets joined the
``clk`` reset leaves ``net11553`` and ``net11509``, and their scan enables the ``scan_en``
leaves ``net14242`` and ``net14157``, the nearest with room for a load. The ECO routed 50 nets
again, 27 of the base's whose pins changed and 23 new, and left four tie nets
(``spare_2_00_high``, ``spare_2_01_high``, ``spare_2_00_low_1``, ``spare_2_01_low_0``) without
loads or wires. The nets routed again are:

``_00780_``, ``_00781_``, ``_00961_``, ``_17359_``, ``_17383_``, ``_17390_``, ``_17400_``,
``net10107``, ``net11509``, ``net11553``, ``net14157``, ``net14242``, ``rev1_car_at_high``,
``rev1_car_at_low``, ``rev1_car_at_low_n``, ``rev1_car_limits_kept_n1``,
``rev1_car_limits_next0``, ``rev1_car_limits_next1``, ``rev1_car_limits_next_n0``,
``rev1_done_n``, ``rev1_error_next``, ``rev1_id_read``, ``rev1_id_read_n``,
``rev1_id_read_n_buf``, ``rev1_limits_clear``, ``rev1_limits_clear_n``, ``rev1_limits_offset``,
``rev1_limits_read_n``, ``rev1_limits_read_n_buf``, ``rev1_read_data_keep0``,
``rev1_read_data_keep1``, ``rev1_read_data_next0``, ``rev1_read_data_next1``,
``spare_1_00_high``, ``spare_1_00_low_0``, ``spare_1_00_low_1``, ``spare_1_00_low_2``,
``spare_1_01_low_2``, ``spare_2_00_low_0``, ``spare_2_00_low_2``, ``spare_2_01_low_1``,
``spare_2_01_low_2``, ``spare_2_02_low_2``, ``spare_2_03_low_2``, ``u_carrier.at_high``,
``u_carrier.at_low``, ``u_carrier.lim_hi_copy[20]``, ``u_regs.car_limits[0]``,
``u_regs.car_limits[1]``, ``u_trace.skip[6]``

Every other net kept r18's wires entry for entry::

    PASS kept: 35990 nets keep r18's wires entry for entry, 50 routed again (27 of the base,
    23 new), 4 tie nets left without loads or wires

Sign-off's frozen check found no change in the base layers, placement, pins, pin order,
outline, ports, clock tree, ``TopVia1`` or ``TopMetal1``, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 54 (the 50
and the four tie nets). ``runs/crx_eco1.png`` draws the new wires and the joined spares over the
layout.

Slack against r18
-----------------

Sign-off's worst slack in each mode and corner (``eco/slack_table.py``), r18 against r20:

=====  ===============  ==========  ==========  =========  =========
mode   corner           setup r18   setup r20   hold r18   hold r20
=====  ===============  ==========  ==========  =========  =========
func   slow_1p08V_125C  +0.0361     +0.0362     +0.1771    +0.1771
func   typ_1p20V_25C    +1.3898     +1.3799     +0.0918    +0.0919
func   fast_1p32V_m40C  +2.0452     +2.0381     +0.0301    +0.0301
shift  slow_1p08V_125C  +26.3238    +26.3225    +0.2086    +0.2086
shift  typ_1p20V_25C    +27.7020    +27.7019    +0.1077    +0.1077
shift  fast_1p32V_m40C  +28.4696    +28.4683    +0.0301    +0.0301
=====  ===============  ==========  ==========  =========  =========

Setup here is the worst of register, input and output paths, and hold the worst of register
paths. Of the 36 items that sign-off times, nine moved by more than 5 ps, all in port budgets
and in one reset removal. ``eco/trace_changes.py`` timed each one's paths again in both layouts
and found these causes:

- ``act_cmd`` output setup, -7.1, -18.5 and -9.9 ps at the fast, slow and typical corners. The
  stage-9 registers' gated clock (``clknet_0_u_carrier.clk_9``) gained 8.5 fF, 11.2 fF of it
  coupled to ``u_carrier.at_low``, whose new branch runs north beside it to its buffer, so the
  registers launch later.
- ``apb_prdata`` output hold, -5.5 ps at the typical corner in both modes, and the removal
  check of ``apb_pready_reg`` from ``u_presetn_sync``, -9.9 and -5.3 ps at the slow and typical
  corners. The ``pclk`` root (``clknet_0_pclk``) gained 2.5 fF from ``rev1_limits_clear_n``,
  and the fanout net ``clock_fanout_21_net14714`` 3.9 fF from ``u_regs.car_limits[1]`` and
  ``rev1_limits_clear_n``. The ``pclk`` registers of the APB bridge arrive up to 17 ps later, so
  the mean ``pclk`` arrival that the APB port budgets count from moved, and the register nearest
  it changed from ``u_apb.access_write_data[1]_reg`` to ``apb_prdata[7]_reg`` at the slow
  corner.
- Output hold at the slow corner, +18.7 and +18.8 ps in the two modes. The same move of the
  ``pclk`` reference took ``apb_prdata[27]`` off the worst place, which ``sym_data[20]`` now
  holds.

All nine trace to wires that the ECO routed (``0 changes over 5 ps not traced``). With the
list of those wires cut to one net, the script leaves 15 changed nets untraced and fails. The loop-filter slack, which sign-off does not
time on its own, went from +0.325 to +0.299 ns. Its worst path is now
``u_carrier.integral_7[2]_reg`` to ``u_carrier.integ[15]_reg``, whose adder net ``_11199_``
couples 1.39 fF to ``rev1_id_read_n_buf``, the ID decode's wire to the west.

Power on the workload is 44.658 mW against r18's 44.654, and the clock's share 8.852 mW
against 8.848 (sign-off's figures). By cell class (``make power-table``), the 958 clock-tree
buffers draw 8.52 mW (r18 8.51), and the other classes are unchanged to 0.01 mW.

Chains and new links
--------------------

Scan shift traces the chains of r20 and of r18::

    PASS scan_shift: 8 chains (413/407/407/407/407/407/401/86 flops) shift out after exactly their
    length with both reset pins high, and none shifts with them low; chain 0 +2 spare_2_00_flop
    spare_2_01_flop; base 411/407/407/407/407/407/401/86 flops

Both flag flops lie in column 0, which only chain 0 crosses among the ``clk`` chains, so chain 0
is two flops longer. ``make eco1-links`` gives shift hold at the fast corner on sign-off's
SPEF::

    link spare_2_00_flop/SCD                    from u_trace.skip[6]_reg/Q            hold  0.2109 ns
    link u_apb.u_core_reset_cross.flag_reg/SCD  from spare_2_00_flop/Q                hold  0.1967 ns
    link spare_2_01_flop/SCD                    from u_carrier.lim_hi_copy[20]_reg/Q  hold  0.1918 ns
    link u_carrier.lim_lo_copy[19]_reg/SCD      from spare_2_01_flop/Q                hold  0.2582 ns

Own checks
----------

The base's seven checks read r18's layout and sign-off output and passed with r18's figures
(loop-filter slack +0.325 ns, mean ``clk`` insertion 1.972 ns). ``make checks-eco1`` read revision
1's database, netlist, slow SPEF and patched copy::

    PASS reset_domains: every asynchronous reset comes from its own domain, RTL of build/crx_eco1/src/design.json
    PASS power_sources: signoff/crx_eco1.toml feeds the database's 70 strap ends of each net, database build/crx_eco1/finish/crx.odb
    PASS scan_shift: 8 chains (413/407/.../86 flops) ..., database build/crx_eco1/finish/crx.odb, base build/crx/finish/crx.odb
    PASS reset_x: no control output unknown after reset: 737 samples (RTL of build/crx_eco1/src/design.json), 737 samples (build/crx_eco1/finish/crx.v)
    PASS loop_filter_slack: loop_filter_slack_ns 0.299, database build/crx_eco1/finish/crx.odb, SPEF build/signoff/crx_eco1/parasitics/slow_1p08V_125C.spef
    PASS clock_tree_figures: ... port-register skew clk 0.102 ns pclk 0.067 ns, ... mean clk insertion at the registers 1.973 ns, database build/crx_eco1/finish/crx.odb, SPEF build/signoff/crx_eco1/parasitics/slow_1p08V_125C.spef, ...
    PASS netlist_latency: latency_cycles 10 on build/crx_eco1/finish/crx.v, equal to the RTL and bench of build/crx_eco1/src/design.json, limit 10
    PASS floorplan: 23 items, chains 0:clk:413 ... 7:pclk:86, spare flops 36 off the chains with RESET_B tied, 2 used: ...

The register screen (``eco/functions.py``) passed on all 2,935 registers against the patched
RTL's netlist.

Views
-----

``make views`` wrote revision 1's views and passed 17 of 17 checks, for example::

    abstract: 249 pins, 70 supply straps, obstructions over the die on Metal1 to Metal5, on TopMetal1 in 36 rectangles clear of the supply pins by 1.64 um
    PASS slow_1p08V_125C actuator: 16 ports (0 unread), worst max -0.9 ps (act_cmd[9]), min -0.8 ps (act_cmd[5]), tolerance 5.0 ps

The abstract LEF equals release 1.2's byte for byte. ``make views-fault`` fails as it must, on a
copy of the slow models with ``act_cmd[7]``'s late arcs scaled by 1.01 (+44.9 ps). The mean
``clk`` insertion at the registers is 1.942 ns at the slow corner (r18 1.941), and the worst
hold of each port group at the fast corner (``make corner-figures``) is 0.195 ns at the samples,
0.111 ns at the APB inputs, 0.126 ns at the symbols, 0.756 ns at the actuator and 0.119 ns at
the APB outputs. ``make scenes-check`` finds the ECO's own extraction within 3.0 ps of sign-off
in every mode and corner.

Not run or not checked
----------------------

DRC density was not checked, as before. The base's views were not written again, since the
hand-off is revision 1's. Revision 1's mutants and coverage run in sign-off but not in CI, whose
20 minutes they would exceed.
