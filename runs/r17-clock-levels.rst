r17: gate levels on the trunk
=============================

r17 adds three changes to r16's trunk, from what r16 showed:

- The free-running registers of each tap hang behind one ``sg13g2_buf_4`` at the level of a
  clock gate, and a free group of more than 16 registers hangs where a gate of its size would.
- Gates of more than 90 registers (the sample port, the snapshot data and the marker hits) hang
  on the node above their column, since their registers span more than a column.
- Every load of an ``A_DOUT`` net moves to its pin, buffers included.

The builder's estimate put the groups' mean arrivals between 1.99 and 2.44 ns at the slow corner
with derates, against 1.86 to 2.47 ns on r16. It was built in the working build folder with the
flow of commit eb52856 plus these changes, with the old two-corner timing and the full reroute in
the ECO, and signed off there with ``make signoff``. Every check passed but the record, which
compares the figures with those recorded from r15::

    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 5.167e+05, recorded as 5.3038e+05 (within 1.06e+04)
            fail power_mw: 44.603, recorded as 46.062 (within 0.921)
    SIGNOFF FAIL crx (not signed off): 29 passed; failed: record

The project's seven checks passed, the clock figures with a mean ``clk`` insertion of 1.975 ns
at the registers and a port-register skew of 0.099 ns. Sign-off's slack, each mode and corner:

=====  ===============  =========  ========
mode   corner           setup ns   hold ns
=====  ===============  =========  ========
func   slow_1p08V_125C  +0.0012    +0.1796
func   typ_1p20V_25C    +1.3366    +0.0897
func   fast_1p32V_m40C  +2.0197    +0.0282
shift  slow_1p08V_125C  +26.447    +0.2318
shift  typ_1p20V_25C    +27.767    +0.1311
shift  fast_1p32V_m40C  +28.492    +0.0652
=====  ===============  =========  ========

Figures against r15, from sign-off's report, the power table and the corner figures:

=========================================  ==========  ==========
figure                                     r15         r17
=========================================  ==========  ==========
power on the workload                      46.06 mW    44.60 mW
clock-tree buffers                         1,232       952
power of the clock-tree buffers            9.75 mW     8.48 mW
levels below a clock port or gate          0 to 23     0 to 11
clock-pin slew, typical corner             94.6 ps     128.4 ps
port-register skew                         0.239 ns    0.223 ns
worst hold at the sample port, fast        +0.0007 ns  +0.1790 ns
clock-pin padding buffers                  12          0
cell area                                  530,380     516,705
=========================================  ==========  ==========

The ECO's sizing reached +0.155 ns before routing again and +0.001 ns after, so the full reroute
took 154 ps, as much as on r15. Setup at the slow corner is met by 1 ps. The clock-pin slew rose,
because the leaf clusters behind the snapshot gate lie along the SRAM edge (128 ps on
``u_snapshot.write_data[42]_reg``, against the limit of 150).
