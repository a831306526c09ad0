r14: first layout of the gated netlist
=======================================

r14 is the first layout with all of release 1.1's changes in the netlist: the clock gates on
registers that hold most cycles (398 flops behind eight new gates), the spare cells, and the
clock tree of ``sg13g2_buf_4``. It was built from a fresh clone, and three faults stopped it on
the way, each fixed in the flow before the next try. The stages up to routing of the last try
were the same in a clone and in the working build, and the ECO, fill and sign-off ran in the
working build.

Clock tree
----------

The first tree of the gated netlist timed badly after repair (-0.481 ns at the slow corner on
the carrier's stage 7). The registers behind each clock gate arrived within 50 ps of each other,
but the gates' groups spread from 3.30 to 4.17 ns, and the carrier's stage-6 registers came
0.65 ns after its stage-7 ones. The tree builder times each gate's subtree from its own
estimate. The clock-tree stage now balances the groups to the 70th percentile of their means
with ``sg13g2_buf_4`` in front of each early gate, which brought the carrier to -0.218 ns and
cut the hold delay cells from 1,133 to 801 on the same placement.

The routed layout of that tree then showed what r13 had shown on r12's placement: a clock wire
of more than 500 um behind one buffer, and a clock net with 16 loads (the root of
``u_sample_in.history_clk``'s H-tree) against the kit's fanout limit of 8. The stage now repeats
clock wires over 250 um (36 nets, 73 buffers) and splits clock nets of more than eight loads
(2 buffers) before the balance.

ECO
---

The routed layout read -0.340 ns on the extracted wires. The ECO's cell-by-cell sizing then ran
for more than 90 minutes without ending. The flow leaves the scan controls free and times them
against the mean register arrival, and with a 4.4 ns tree those paths into the clock gates'
test enables (which sign-off holds at 0 in function mode) kept every round busy. The ECO now
runs the resizer's sizing and pin swaps first and leaves paths from the scan ports out of the
cell-by-cell sizing::

    == routed, extracted
    slow  setup wns  -0.340 ns  tns   -17.269 ns  hold wns   0.148 ns
    fast  setup wns   1.917 ns  tns     0.000 ns  hold wns   0.033 ns
    == repaired, before routing
    slow  setup wns   0.150 ns  tns     0.000 ns  hold wns   0.148 ns
    fast  setup wns   2.010 ns  tns     0.000 ns  hold wns   0.027 ns
    == after ECO, extracted
    slow  setup wns  -0.187 ns  tns    -4.571 ns  hold wns   0.151 ns
    fast  setup wns   2.024 ns  tns     0.000 ns  hold wns   0.025 ns

The sizing took 35 s. Routing again cost 0.34 ns on the worst path, not the 70 ps of r12.

Sign-off
--------

The whole sign-off run failed on setup alone::

    FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.18665 ns (at least 0),
          u_timing.ki_copy[0]_reg/Q to u_timing.integ[1]_reg/D; 40 of 6207 endpoints miss,
          by 4.569 ns in all
    PASS  power        4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed

Every other check that finished passed, the spare cells included (equivalence, structure, LVS
and DRC raise nothing about them). Power on the workload was 46.08 mW against 62.57 mW on r12,
under the goal of 50.0 mW:

============================  =========  =======  =========  =======
class                         r12 cells  r12 mW   r14 cells  r14 mW
============================  =========  =======  =========  =======
clock-tree buffers            973        24.22    1,219      9.69
scan flops                    2,930      21.41    2,971      19.29
combinational                 24,755     11.63    25,100     11.73
other buffers (repair, hold)  6,125      4.82     6,521      5.02
clock gates                   67         0.49     75         0.34
total                                    62.57               46.08
============================  =========  =======  =========  =======

The 1,219 clock buffers are 1,181 ``sg13g2_buf_4`` and 38 ``sg13g2_buf_2``.

The failing path starts at ``u_timing.ki_copy``, a copy of the integral gain on the free-running
clock, and its launch clock arrived at 5.44 ns against 4.20 ns at the integrator (slow corner,
with derates). The free-running registers hang on one tree across the die, whose leaves spread
by more than 1 ns, and the balance had judged that group by its mean and put 1.1 ns in front of
its root. Its latest leaf, which already carried three wire repeaters, was then the block's
latest clock. The next layout judges that group by its latest register, which leaves its root
without balance buffers, and adds useful skew after the stage's repair: a gate whose registers
end failing paths, and start paths with slack to spare, gets buffers in front of its clock pin.

Not run to the end on r14: gate-level simulation and mutants, which were left running while
the next layout was built.
