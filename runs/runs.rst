Runs
====

Each run is recorded in its own file when it decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 220 ps setup uncertainty. Before the clock tree, clocks are
ideal and hold figures mean nothing.

===  ==========================  =====  ========  ========  ========  ========  =====  ============
run  change                      stage  WNS (ns)  TNS (ns)  hold      overflow  DRC    area (um2)
===  ==========================  =====  ========  ========  ========  ========  =====  ============
r01  first full RTL              groute -0.62     -48.9     n/a       0         n/a    775,784
r02  adders, shifts, repair      place  -0.12     -0.42     n/a       not run   n/a    785,839
===  ==========================  =====  ========  ========  ========  ========  =====  ============

Area is the design area reported after placement repair, standard cells and SRAMs.
