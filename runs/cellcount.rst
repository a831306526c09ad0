Cell count by interpolator order
================================

``make cellcount`` synthesizes the whole block at each ``INTERP_ORDER`` with the flow's own
synthesis script (slow-corner Liberty, delay-oriented mapping). Logic cells are every standard
cell of the netlist except buffers and tie cells. Inverters are counted, since the mapping adds no
buffering. The four SRAMs are left out. Figures from the run after r02 (commit of the fast adder
map):

=====  ===========  =====  =================
order  logic cells  flops  logic area (um2)
=====  ===========  =====  =================
1      12,986       2,386  217,208
2      28,035       2,894  385,956
3      75,610       4,031  909,298
=====  ===========  =====  =================

Order 2 is nearest the planned 31,000 cells and stays the default. A step of order moves the
count by 15,000 and 47,600 cells, far more than the 6,000 first estimated, because every one of
the twelve interpolators grows a multiplier with each order. Order 3 also exceeds the ceiling of
62,000 cells in the specification's limits, and its stage 4b misses the clock at the slow corner
before placement.
