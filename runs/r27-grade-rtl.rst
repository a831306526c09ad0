r27: RTL of the 150 MHz grade
=============================

The grade's RTL is revision 1's with ``grade/crx_150.patch`` applied to ``rtl/`` by
``make grade-src``. Placement (r25, r26) left two kinds of path to the RTL: the carrier's
loop-filter update, a single-cycle recurrence, and the interpolators' stage 5, an 18 x 9
multiply-add that yosys maps as a chain of adders.

Loop-filter update (landed)
---------------------------

Each limit test subtracted the integrator and the shifted error from its limit in two adds in
series. The patch forms each test as the sign of one three-operand sum, reduced by a row of 3:2
compressors and added once, beside the update sum, and keeps the select order (``lim_hi`` first,
then ``lim_lo``, then the sum) and the hold in the integrator's clock-gate enable. Registers and
their names are unchanged (commit bf1811b).

========================================  ===============  ===============
figure                                    revision 1       grade
========================================  ===============  ===============
worst path into the integrator, module    3.681 ns         3.481 ns
alone (flow synthesis, slow corner)
equivalence, registers cut                -                proven, 2.1 s
equivalence on a copy with one XOR        -                fails, as required
turned into an OR
locked bench on the grade's RTL           -                lock 3/3, design 14/14,
                                                           bench 16/16
========================================  ===============  ===============

``make grade-formal`` cuts every register, so that its value is a free input and its next state
(reset included) an output, compares each clock gate's enable too, and proves the miter with
yosys-abc ``&cec``. The proof covers the stage-8 next-state function for every value of both
limits, ``lim_lo`` above ``lim_hi`` included. ``make grade-formal-fault`` plants the fault and
requires the FAIL. The bench gave 4 symbols per cycle and a latency of 10 cycles
(``make grade-bench``).

In placement the update's slack depends more on where its 28 registers land than on the margin
adders: t2 (revision 1's RTL) read +0.280 ns, t3 (the grade's) +0.167 ns, with the integrator's
registers spread differently.

Interpolator stage 5 (not landed)
---------------------------------

A rewrite of stage 5 with nine partial products (the ninth subtracted, for a signed ``mu_4``), the
offset and correction rows reduced by nine 3:2 compressors in five levels, and one final add
was written. A model of the same construction matched revision 1 on 100,000 random inputs, but
no proof of the RTL finished: ABC's ``&cec`` stopped undecided at 134 s, ``iprove`` was still
running at 300 s, and yosys ``sat`` with ``mu_4`` fixed hit its limit at each of eight values.
Synthesized alone it was only 0.07 ns faster (4.956 to 4.891 ns), because ABC's delay mapping
already restructures the chain. The rewrite therefore stays out of the patch, and stage 5 is
left to placement and repair. No mutant run was made on the grade's RTL before sign-off.
