Runs
====

Each run is recorded in its own file when it decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 220 ps setup uncertainty. Before the clock tree, clocks are
ideal and hold figures mean nothing. From r03 on, WNS, TNS and hold are the sign-off run's, on
extracted parasitics at every corner (hold is the worst over corners and modes).

===  =========================  =======  ========  ========  =========  ========  ======  ==========
run  change                     stage    WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC     area (um2)
===  =========================  =======  ========  ========  =========  ========  ======  ==========
r01  first full RTL             groute   -0.62     -48.9     n/a        0         n/a     775,784
r02  adders, shifts, repair     place    -0.12     -0.42     n/a        not run   n/a     785,839
r03  first whole sign-off       signoff  -0.305    -4.95     -1.628     0         0       845,791
r04  repair margins             signoff  -0.176    -2.00     met        0         killed  874,457
r05  useful skew                signoff  -0.081    -0.08     met        0         killed  874,881
r06  symbol counter split       signoff  -0.060    -0.105    met        0         0       873,680
r07  routed-layout ECO          signoff  +0.023    0         met        0         n/a     873,961
r08  reset reports, sym_slip    signoff  -0.410    -9.996    met        0         0       877,703
r09  request bound, ECO stage   signoff  +0.075    0         met        0         0       880,328
r10  carrier skew cells         signoff  +0.056    0         met        0         n/a     881,266
r11  5:1 die, kit Liberty, R-3  signoff  -0.057    -0.336    met        0         0       875,698
r12  release, ECO target 0.10   signoff  +0.029    0         met        0         0       877,908
r13  buf_4 tree, r12 placement  eco      +0.018    0         +0.006     0         n/a     n/a
r14  clock gates, spares        signoff  -0.187    -4.569    met        0         0       858,147
r15  release 1.1, useful skew   signoff  +0.022    0         met        0         0       858,441
r16  clock trunk                eco      -0.004    -0.004    +0.044     0         n/a     n/a
r17  gate levels on the trunk   signoff  +0.001    0         met        0         0       844,766
r18  release 1.2, scenes, ECO   signoff  +0.036    0         met        0         0       843,793
r19  metal revision 1 layouts   signoff  +0.036    0         met        0         5, 0    843,793
r20  release 1.3, metal rev. 1  signoff  +0.036    0         met        0         0       843,793
r21  region budget of r18       finish   n/a       n/a       n/a        n/a       n/a     843,793
r22  compact trials, 85%, 90%   groute   -0.79     -48.0     n/a        0         n/a     n/a
r23  compact layout at 85%      signoff  +0.048    0         met        0         0       837,615
r24  release 1.4, compact       signoff  +0.048    0         met        0         0       837,615
r25  grade t0, revision 1 RTL   place    -0.165    -1.16     n/a        n/a       n/a     835,507
r26  grade trials with loops    place    -0.255    -1.64     n/a        n/a       n/a     856,111
r27  grade RTL, loop filter     synth    n/a       n/a       n/a        n/a       n/a     n/a
r28  grade closure attempts     signoff  -1.225    -25.9     +0.023     0         0       897,846
r29  release 1.5, 150 MHz       signoff  -1.225    -25.9     +0.023     0         0       897,846
r30  revision 2 layout          signoff  +0.096    0         +0.034     0         0       857,280
r31  release 1.6, revision 2    signoff  +0.096    0         +0.034     0         0       857,280
r32  revision 3 layout          signoff  +0.026    0         +0.035     0         0       855,133
r33  release 1.7, revision 3    signoff  +0.026    0         +0.035     0         0       855,133
r34  antenna repair             signoff  +0.036    0         +0.030     0         0       843,793
r35  release 1.8, antennas      signoff  +0.036    0         +0.030     0         0       843,793
===  =========================  =======  ========  ========  =========  ========  ======  ==========

Area is the design area that the flow reports after placement repair (r01, r02), at the end
of routing (r03) or of the finish stage (r04 on), standard cells and SRAMs. In r04 and r05 the DRC step was stopped once the next layout was
under way, since each later layout was checked in full. r07 was judged
on the timing and routing checks only, without DRC, and r10 was stopped after the timing and
electrical checks. WNS of r09 and r10 is from the project's slow-corner script with sign-off's
Liberty and SPEF, since sign-off itself reports only whether slack is met. The shift-mode hold of r03 (-1.628 ns)
came from missing crossing bounds in the shift constraints, fixed in r04. Up to r10 sign-off read the
flow platform's older cell Liberty (0.1.3). From r11 on it reads the kit's current one (0.1.4), the
same as the flow, and its report gives WNS, TNS and the cell area directly.

r13 was stopped by its own ECO stage on an electrical miss, so its figures are the ECO's own,
on the extracted wires with sign-off's corner capacitance, and its layout was not filled or
signed off. From r13 on the clock tree is built of ``sg13g2_buf_4``.

r16 was stopped by its own ECO stage on an electrical miss, as r13 was, and its figures are the
ECO's own. r17 passed every sign-off check but the record of r15's figures. From r16 on the
clock tree is a trunk with taps, and from r18 on the back end times both modes at all three
corners.

r19 and r20 are metal revision 1, made on r18's finished database with spare cells and new
wires alone, so their area is r18's. r19's figures are its second layout's sign-off, whose DRC
found five spacing faults that its fourth layout no longer had (run record).

r21 to r23 are the compact layout of revision 1's function, in a die of 85% of the base's. r21
measures r18's cells by region, and r22's figures are the 85% trial's on global-route wires
(the 90% trial read -0.64 ns and -46.8 ns). r23 passed every sign-off check but the record,
which had no row for the new level yet. r24 is the release run of all three levels, whose compact
layout is r23's byte for byte.

r25 to r28 are the 150 MHz grade, revision 1's function at 6.666 ns on revision 1's footprint,
with WNS and TNS against that period. r25 is the first trial with revision 1's RTL as it is,
r26's figures are trial t3's (the loops placed by design, the grade's RTL), and r28's are layout
C's, which the release run rebuilds. Its best layout (B, revision 1's RTL) finished at -0.307 ns.
r29 is the release run of all four levels. Its row gives the grade, whose layout is C's byte for
byte, and the three 135 MHz levels signed off again with r24's layouts.

r30 is revision 2, revision 1's function with three repairs, laid out again by the base's
stages at the frozen outline and signed off with nothing pending. r31 is the release run of all
five levels. Its row gives revision 2, whose layout is r30's byte for byte, and the other four
levels signed off again with their earlier layouts.

r32 is revision 3, revision 2's function with the snapshot's and trace's SRAM write registers
left without reset, laid out again at the frozen outline. Its sign-off passed every check but
the record, which had no row for the new level. r33 is the release run, whose row gives revision
3, byte for byte r32's. It was stopped before the compact layout's sign-off and two levels' own
checks.

r34 repairs in metal the antennas of the base and revision 1: seven nets into SRAM inputs, over
the kit's limit once the metal inside the SRAM is counted, are routed again on release 1.2's
finished base and on revision 1. Its row gives the base's sign-off after the repair (revision 1:
+0.036 ns and +0.030 ns too). Its design area is release 1.2's (r18), since no cell
changed.

r35 is the release run of all five levels. Its row gives the base, whose repaired layout is
r34's wire for wire, and the other four levels signed off again with their earlier layouts.

r36 changed no layout. It ran the strict antenna check and the reset check with no argument,
before and after their defaults were taken from the base's newest database and netlist.
