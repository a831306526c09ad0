r25: region budget and first trial of the 150 MHz grade
=======================================================

The grade keeps revision 1's footprint, so its loops can only move inside a fixed outline. We
measured where the cells of r18 (the base, whose layout revision 1 keeps) and r24 (the compact
layout) sit with ``make region-budget`` (``scripts/region_budget.tcl``) on their finished
databases, and then placed revision 1's RTL as it is at 6.666 ns on the footprint (trial t0,
``make grade-place`` from commit 105a7ec, placement on 8 threads). Density here is logic,
clock-tree and spare cells over each region's room, so r18's band reads 57.8% where r21, which
counted logic alone, read 54.8%.

Regions of the finished layouts
-------------------------------

========  ===============  ===============  ===============
region    r18 room (um2)   r18 density      r24 density
========  ===============  ===============  ===============
band      304,036          57.8%            69.4%
east      548,809          53.3%            64.5%
strip     136,826          45.6%            57.8%
========  ===============  ===============  ===============

The loops sit in the band on both. Logic by unit, in um2 (band / east / strip):

=============  ========================  ========================
unit           r18                       r24
=============  ========================  ========================
u_carrier      22,921 / 5,697 / 0        22,791 / 5,581 / 0
u_timing       18,804 / 4,411 / 653      21,713 / 1,100 / 844
u_marker       31,790 / 5,184 / 0        32,534 / 4,523 / 0
u_interp_bank  651 / 229,275 / 49,330    5,314 / 219,724 / 51,264
=============  ========================  ========================

Budget of the grade
-------------------

Moving the carrier and timing loops east takes about 41,700 um2 out of the band. On r18's
figures the east region goes from 53.3% to about 60.9% and the band from 57.8% to about 44.1%,
both well under the 72% that the floorplan check allows, so the marker can stay in the band
with the latency-free logic. The loops go to a region at the centre of the lane bank
(x 1,780 to 2,100 um, y 110 to 420 um) and the command stage (``act_cmd`` and the at-limit
flags) to a region at the ``act_cmd`` pins (x 2,530 to 2,651 um, y 196 to 336 um), which r26
later moved 230 um back along the hop. The floorplan document gives the same budget.

Trial t0: revision 1's RTL as it is
-----------------------------------

Placed at the slow corner with scan flops, clock gates, 5% OCV and 220 ps uncertainty, ideal
clocks (``scripts/grade_paths.tcl``): setup -0.165 ns, TNS -1.16 ns, 19 failing endpoints.

=================================  =========  =============================================
failing register                   slack      endpoints
=================================  =========  =============================================
interpolator lane 3, on-time Q, y  -0.165 ns  7 (stage 5, multiply-add and rounding)
carrier ``integral_7``             -0.088 ns  6 (stage 6 to 7)
carrier ``prop_7``                 -0.052 ns  1
interpolator lane 1, on-time Q, y  -0.023 ns  2
interpolator lane 3, mid Q, y      -0.010 ns  1
carrier ``rising_7``               -0.005 ns  1
timing ``nco_phase``               -0.000 ns  1
=================================  =========  =============================================

==========================  =========  ========  ==========================================
path                        slack      length    note
==========================  =========  ========  ==========================================
stage 6 to 7, lane 0        -0.078 ns  1,530 um  products east, error sum in the band
stage 6 to 7, lane 1        -0.088 ns  1,532 um
stage 6 to 7, lane 2        +0.208 ns  1,481 um
stage 6 to 7, lane 3        +0.882 ns  1,426 um
loop-filter update          +0.137 ns  329 um
stage 8 to 9                +1.309 ns  212 um    command stage beside the integrator
``act_cmd`` out             +0.058 ns  -         2,446 ps of budget at 150 MHz
SRAM read (snapshot high)   +0.074 ns  572 um    ``A_DOUT`` to the read register
SRAM read (tag FIFO)        +0.095 ns  419 um
==========================  =========  ========  ==========================================

t0's back end ran through routing in a scratch folder (``build/crx_150_t0``, 8 threads) to see
how far placement is from the routed layout: -0.259 ns after the tree and its repair,
-0.850 ns on global-route wires, -0.339 ns routed and extracted (TNS -10.5 ns). The ECO stage
reached -0.014 ns before its second routing round, and the run was stopped there.

The interpolators' stage 5 is logic depth (about 40 gates from ``mu_4`` to ``y``, a chain of
adders for the 18 x 9 multiply) and needs the RTL. The carrier's hop crosses the strip and is
what the regions are for. Region densities of t0 at placement: band 51.3%, east 52.1%, strip
47.8%.
