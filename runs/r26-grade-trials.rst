r26: trial placements of the 150 MHz grade with the loops placed by design
==========================================================================

r25's trial t0 left the loops where wire length put them. The trials here place them by the
floorplan document's loop regions, on revision 1's RTL (t1, t2) and then on the grade's RTL with
the carry-save loop-filter margins (t3). Placement ran on 8 threads (t1, t2) and 4 (t3), from
commits 132c1c6 (t1), 137450c (t2) and e918de8 with the command region moved
(t3). Figures are at the slow corner, placed, with ideal clocks, unless named.

Regions the placer refused
--------------------------

The first try gave each loop an inclusive placement region. The global placer counts every fixed
cell of the die inside each region, the SRAMs and their halos included, even for a region clear
of them::

    [INFO GPL-0014] Region name: command.
    [INFO GPL-0015] Region area:                 16940.000 um^2
    [INFO GPL-0017] Fixed instances area:       368132.688 um^2
    [WARNING GPL-0302] Target density 0.6236 is too low for the available free area.
    Automatically adjusting to uniform density -0.1800.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

So the placement script now runs a first global pass, moves each loop's registers and clock
gates into its box with their arrangement from that pass scaled to fit, holds them through a
second pass and frees them for repair.

Trials
------

t1 moved 352 registers and gates of the carrier and timing loops (from 226 to 2,424 um across)
into the loops region and 19 into the command region at the pins. The hops came out as planned,
but repair strung 40 single-fanout buffers onto one side input of the timing integrator and then
failed on it (-0.952 ns, ``ki_copy`` to ``integ``, 42 um apart). t2 removes such chains after
repair (248 buffers) and repairs again without buffering. t3 adds the RTL change of r27 and moves
the command region from the pins to x 2,300 to 2,420 um, because t2's routed layout had
1.29 ns left on ``act_cmd`` out and -0.24 ns on the stage 8 to 9 hop.

==========================  ================  ===============  ===============  ===============
figure (placed)             t0 (r25)          t1               t2               t3
==========================  ================  ===============  ===============  ===============
setup, TNS                  -0.165, -1.16     -0.952, -7.02    -0.130, -0.24    -0.255, -1.64
stage 6 to 7, worst lane    -0.088, 1,532 um  +0.540, 520 um   +0.540, 520 um   +0.245, 517 um
loop-filter update          +0.137            +0.280           +0.280           +0.167
stage 8 to 9                +1.309, 212 um    +0.297, 835 um   +0.297, 835 um   +0.590, 603 um
``act_cmd`` out             +0.058            +1.636           +1.636           +1.346
timing loop                 -0.000            -0.952           +0.023           +0.039
interpolators (stage 5)     -0.165            -0.088           -0.130           -0.255
SRAM read, worst            +0.074            +0.054           +0.054           +0.056
==========================  ================  ===============  ===============  ===============

The interpolators' stage 5 is the only placed failure left in t2 and t3. It is logic depth, and
r27 gives what the RTL could and could not do about it.

``runs/r26-grade-units.png`` colours each logic cell of t3's placement by its unit: the carrier
(red) and timing loop (orange) at the centre of the lane bank, the interpolator bank (blue)
reaching west into the band, and the marker (purple) in the band with the memory pipelines.

Region densities at placement (t2): band 54.7%, east 55.3%, strip 44.8%. The floorplan check in
``crx_150`` mode passes on t2 except the loops' logic share, which was 57% inside the box itself
and 78% within 100 um of it. The check holds the registers within 100 um and the logic at 75%
within 100 um, and we list the figure as set from this trial.

t2 routed
---------

t2 ran through routing (``make grade-finish``, back end on 8 threads). The routed and extracted
layout read -1.359 ns (TNS -25.9 ns, 125 endpoints), far worse than t0's -0.339 ns. The failing
classes, read on the router's slow-corner extraction with the scan controls held at 0:

==============================================  =========  ======================================
class                                           worst      cause
==============================================  =========  ======================================
reset release to the sample input's gate        -1.359 ns  30 repeaters over 2.6 mm from the
                                                           reset synchronizer, and the gate
                                                           clocked 1.0 ns before it
interpolator stage 4 (``t_4``)                  -0.700 ns  ``mu_3`` clocked 0.55 ns after
                                                           ``t_4``, and 845 um apart
lanes' ``phase`` from the NCO                   -0.590 ns  the NCO at the centre, lanes spread
timing integrator                               -0.436 ns  shift and add with the clock skew
SRAM read (snapshot high, tag FIFO)             -0.264 ns  read registers 530 um from the SRAM
``act_cmd`` registers (stage 8 to 9)            -0.243 ns  835 um hop to the pins
loop-filter update                              -0.149 ns  r27
==============================================  =========  ======================================

Moving about 57,000 um2 of loop logic to the centre of the lane bank pushed as much of the
interpolator bank west into the band, so the lanes spread over a wider area, their stage gates'
leaf clusters grew, and the skew between an interpolator's stages grew with them. The ECO stage
took t2 from -1.359 ns to +0.046 ns before its first routing round and -0.244 ns (TNS -2.9 ns) after it.
