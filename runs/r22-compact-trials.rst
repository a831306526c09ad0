r22: trial placements of the compact layout
===========================================

Three trials ran the compact flow through global placement and global route
(``make compact-groute`` with ``COMPACT_BUILD`` and ``COMPACT_OUTLINE`` set per trial, 4
threads) on revision 1's patched copy, with the base's placement recipe and a target density
derived from the padded cells' share of the rows (``flow/compact/settings.tcl``). Placed timing
is the placement stage's report at the slow corner with the scan flops, clock gates, 5% OCV and
220 ps setup uncertainty, on ideal clocks. The congestion figures are the global router's usage
per gcell from ``make congestion-map``, where the SRAMs read full because they block Metal1 to
Metal4.

===================================  ===========  ===========  ===========  ===========
figure                               r18 (base)   t1 (85%)     t2 (90%)     t3 (85%)
===================================  ===========  ===========  ===========  ===========
die (um)                             2,661.60 x   2,452.80 x   2,524.80 x   as t1
                                     532.32       490.56       504.96
die area (um2)                       1,416,823    1,203,246    1,274,923    1,203,246
core rows x sites                    135 x 5,503  124 x 5,068  127 x 5,218  124 x 5,068
start utilization                    53.0%        62.7%        59.5%        62.7%
placement density target             0.62         0.772        0.720        0.772
placed setup WNS (ideal clocks)      0.00 ns      0.00 ns      0.00 ns      placer failed
worst placed slack                   +0.06 ns     +0.07 ns     +0.04 ns
global-route overflow                0            0            0
Metal2 / Metal3 usage                54.9 / 57.4  59.3 / 59.9  57.0 / 58.2
wire length (global route)           2.07 m       1.92 m       1.96 m
setup WNS on global-route wires      -0.74 ns     -0.79 ns     -0.64 ns
setup TNS on global-route wires      -51.6 ns     -48.0 ns     -46.8 ns
gcells over 80% usage                38.7%        45.0%        42.7%
spare groups                         38           22           22
===================================  ===========  ===========  ===========  ===========

Densities by region on the placed databases (``make region-budget``):

======  ========  ========  ========
region  r18       t1 (85%)  t2 (90%)
======  ========  ========  ========
band    50.7%     64.4%     59.7%
east    50.0%     61.3%     56.9%
strip   43.8%     56.2%     52.3%
======  ========  ========  ========

The stage-5 to stage-6 crossing (``scripts/crossing.tcl``, register pairs from the
interpolator bank into timing and carrier recovery, Manhattan distance between the registers)
became shorter at its long end, because the east region lost 209 um of length while the band
kept its own:

========  ========  ===============  ========
layout    mean      90th percentile  longest
========  ========  ===============  ========
r18       351 um    1,216 um         1,345 um
t1 (85%)  374 um    1,153 um         1,252 um
t2 (90%)  385 um    1,149 um         1,364 um
========  ========  ===============  ========

The placer kept the latency-free units in the band even more than in r18 (snapshot 82%, tag
FIFO 86%, trace, register file and APB bridge all but entirely) and the interpolator bank 98%
east. Its setup read on global-route wires stays within 0.05 ns of r18's, well inside 5% of the
period (0.37 ns) at placement, and the global router had no overflow. At 90% there is more room
everywhere but no figure that 85% fails. So t1's outline was chosen and fixed in the settings,
and the full flow (r23) runs on it. The spare grid gives 22 groups at the base's pitch of 200 um
by 32 rows, since the shorter core holds three grid rows where the base held four.

t3: inclusive region over the band
----------------------------------

t3 put the latency-free units (``u_snapshot``, ``u_trace``, ``u_tag_fifo``, ``u_regs``,
``u_apb``: 2,750 cells whose every load lies in the unit) into an inclusive placement region over
the band, so that the band placement would be set by design rather than left to the placer. The
global placer stopped::

    [INFO GPL-0017] Fixed instances area:       368132.688 um^2
    [INFO GPL-0019] Utilization:                   -62.916 %
    [WARNING GPL-0302] Target density 0.7725 is too low for the available free area.
    Automatically adjusting to uniform density 0.9900.
    [ERROR GPL-0307] RePlAce divergence detected

It counts the SRAMs' halo blockages as fixed area inside the region, which leaves the region
with negative room, and then raises the whole die's density to 0.99. The region code was taken
out of the placement script again, and the band placement is held by the floorplan check instead, on each layout it reads.

Pictures
--------

``runs/r21-r18-units.png`` and ``runs/r22-trial-units.png`` colour each logic cell by its unit
(interpolator bank blue, timing orange, carrier red, marker purple, memory pipelines green,
bridge and registers grey). ``runs/r22-trial-congestion.png`` is t1's global-route usage, in
steps of 20% from dark blue to red. The vertical stripes are the via stacks under the TopMetal1
straps, and the densest stretch is the band's centre line, where the memory buses meet the
carrier logic. It stays under 100%.
