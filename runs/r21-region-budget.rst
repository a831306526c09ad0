r21: region budget of the compact layout
========================================

The compact layout keeps the base's SRAM rows and pin margins and takes its area out of the
die's length and height. We measured where r18's cells sit before choosing the outline, with
``make region-budget`` (``scripts/region_budget.tcl``) on r18's placed and finished databases
(``build/crx/place`` and ``build/crx/finish``, both from commit 2d1c6c6's flow). The three
regions are the band between the SRAM rows (west of the north row's east halo), the east region
(east of the north row, above the south row's halo) and the strip east of the south row. Room
is each region's core area outside the SRAMs and their 10 um halos, and density is the standard
cells without fill over that room.

r18 by region
-------------

========  ===========  ======================  ======================  ==================
region    room (um2)   placed cells (density)  finished cells          finished density
========  ===========  ======================  ======================  ==================
band      304,036      154,194 (50.7%)         166,506                 54.8%
east      548,809      274,361 (50.0%)         287,631                 52.4%
strip     136,826      59,948 (43.8%)          61,595                  45.0%
all       989,671      488,502 (49.4%)         515,733                 52.1%
========  ===========  ======================  ======================  ==================

The finished total is release 1.3's routed cell area (515,732 um2). Logic cells are given the
unit of their registers by name, and any other cell the unit of every load it reaches, followed
forward to registers, SRAMs and ports. A cell that feeds several units counts as shared.

===============  ==========  ==========  ===========  =================
unit (finished)  band (um2)  east (um2)  strip (um2)  east of north row
===============  ==========  ==========  ===========  =================
u_interp_bank    651         229,275     49,330       99.8%
u_sample_in      64          13,046      0            99.5%
u_symbols        91          138         5,617        98.4%
u_marker         31,790      5,184       0            14.0%
u_carrier        22,921      5,697       0            19.9%
u_timing         18,804      4,411       653          21.2%
u_snapshot       19,167      5,866       0            23.4%
u_tag_fifo       7,958       3,803       7            32.4%
u_trace          14,464      69          0            0.5%
u_regs           11,242      359         0            3.1%
u_apb            15,475      0           0            0.0%
shared           13,719      7,372       3,453        44.1%
===============  ==========  ==========  ===========  =================

The plan assumed that about 85% of the cells sit east of the north row and the band stays near
35%. r18 does not bear that out. The interpolator bank, sample input and symbol output fill the
east and the strip, but the timing, carrier and marker loops (stage 6 on) were placed in the
band, beside the APB bridge, register file and memory controllers. Of the routed cell area 68%
lies east of the north row, and the band is the densest region at 54.8%. The latency-free logic
is mostly in the band already: the trace pipeline entirely, the snapshot pipeline by 77% and the
tag pipeline by 68%.

Budget at 85% and 90%
---------------------

The same cells on the two outlines of the plan (dies of 2,452.80 x 490.56 um and 2,524.80 x
504.96 um, 5:1 on the site grid, before snapping the core to whole rows):

=======================  ==========  ==========  ===========  =======  =======  =======
die                      band room   east room   strip room   band     east     strip
=======================  ==========  ==========  ===========  =======  =======  =======
2,452.80 x 490.56 (85%)  253,801     417,796     109,937      65.6%    68.8%    56.0%
2,524.80 x 504.96 (90%)  271,123     461,003     119,209      61.4%    62.4%    51.7%
=======================  ==========  ==========  ===========  =======  =======  =======

At 85% every region would be under 70% with r18's own distribution, with the east 3 points
above the band. So the budget needs no logic moved between regions. What must hold is that the
placer keeps the latency-free units in the band and the interpolator lanes east, and we hold
that in the floorplan check instead of assuming it. An inclusive placement region over the band
for the latency-free units was tried in r22 and failed in the placer.
