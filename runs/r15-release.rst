r15: release run of 1.1
=======================

Release 1.1 is commit 32c309b. This layout was built from a fresh clone of that commit with an
empty build folder, in three commands::

    make signoff SIGNOFF_FLAGS=--record
    make views RUN=r15
    make integration-tables RUN=r15

It carries everything of r14 and the two fixes that r14 and the first layout of r15 called for.
The clock-tree stage judges the free-running registers by their latest leaf and adds useful skew
after its repair, and the ECO delays port registers that arrive more than 0.35 ns before their
mean. The first layout of r15, built from commit 17989ff in a fresh clone, had no port-register
step and failed one sign-off check, every other one that finished passing::

    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/clk: 0.7441 ns (at most 0.5), sym_mark_reg/CLK
          at 3.746, mean 4.49; 3 of 150 port registers over
    PASS  slack        36 of 36 items passed

Stage times of the release build: synthesis 26 s, placement 88 s, clock tree 132 s, routing
469 s, ECO 571 s and fill 31 s. The whole ``make signoff`` took 52 minutes on 15 cores.

Clock tree
----------

The clock-tree stage's reports (flow estimates on placement parasitics, slow corner)::

    RSZ-0048 Inserted 73 buffers in 36 nets.              (wires over 250 um)
    clock fanout: 2 buffers
    pass 0: 76 groups, means 3.802 to 4.674 ns, target 4.395 ns
      buffers added: 78
    pass 1: 76 groups, means 4.333 to 4.674 ns, target 4.395 ns
      buffers added: 3
    u_carrier.u_gate_7.u_gate                             in -0.220 ns  out 0.728 ns  2 buffers
    u_interp_bank.lanes\[2\].u_mid_i.gates\[2\]...        in -0.279 ns  out 2.049 ns  3 buffers
    u_interp_bank.lanes\[3\].u_on_q.gates\[2\]...         in -0.056 ns  out 4.428 ns  1 buffers

ECO
---

The ECO stage's report, with sign-off's Liberty and corner capacitance. The flow's own timing
leaves the scan controls free, and its worst routed path (-0.638 ns) runs from ``scan_mode``
into a clock gate's enable, which sign-off holds at 0. The worst function path read -0.274 ns
(the carrier's stage 7)::

    == routed, extracted
    slow  setup wns  -0.638 ns  tns   -11.652 ns  hold wns   0.064 ns
    fast  setup wns   1.994 ns  tns     0.000 ns  hold wns   0.010 ns
    port registers of clk: 144, mean arrival 4.669 ns
      u_sample_in.window_valid_reg                       -0.653 ns from the mean
      sym_mark_reg                                       -0.732 ns from the mean
      sym_valid_reg                                      -0.732 ns from the mean
    port register buffers: 12
    == repaired, before routing
    slow  setup wns   0.152 ns  tns     0.000 ns  hold wns   0.089 ns
    fast  setup wns   2.019 ns  tns     0.000 ns  hold wns   0.035 ns
    == after ECO, extracted
    slow  setup wns   0.022 ns  tns     0.000 ns  hold wns   0.086 ns
    fast  setup wns   2.040 ns  tns     0.000 ns  hold wns   0.032 ns
    slow  electrical misses: slew 0, capacitance 0, fanout 0
    typ   electrical misses: slew 0, capacitance 0, fanout 0
    fast  electrical misses: slew 0, capacitance 0, fanout 0

It added 15 cells, resized 111 and routed the whole design again. Routing again cost 0.13 ns of
setup slack.

Sign-off
--------

The whole sign-off run::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): rtl/crx_sram_256x48.sv:68: u_snapshot.u_snap_hi.read_data is never reset
            note: survivor 99 (control): rtl/crx_timing.sv:50: u_timing.valid_7 stuck at 1
            note: survivor 105 (control): rtl/crx_sram_256x64.sv:24: u_trace.u_trace.read_enable stuck at 1
            note: survivor 108 (control): rtl/crx_sram_256x64.sv:48: u_trace.u_trace.read_issued is never reset
    PASS  gatesim      24 of 24 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure                                 r12             r15
=====================================  ==============  ==============
setup, slow corner                     +0.029 ns       +0.022 ns
hold, worst (fast corner)              +0.042 ns       +0.0007 ns
clock-pin slew at the typical corner   136.3 ps        94.6 ps
port-register skew                     0.211 ns        0.239 ns
mean port-register clock, slow corner  2.13 ns         4.49 ns
static IR drop                         1.27 mV         1.19 mV
cell area                              549,847 um2     530,380 um2
utilization after routing              65.1%           63.7%
power on the workload                  62.57 mW        46.06 mW
sign-off's clock power                 24.71 mW        10.09 mW
=====================================  ==============  ==============

The worst hold path is ``smp_valid`` into ``u_sample_in.window_valid_reg``, a register whose
clock the ECO delayed by four buffers to bring it within 0.5 ns of the port registers' mean.
The ECO read that path 31 ps better than sign-off does, since it takes the ports' reference
arrival from before its own buffers.

Power
-----

Power on the workload, by cell class, before (r12) and after (r15), from sign-off's per-instance
tables by ``scripts/power_table.tcl``:

=============================  =========  =======  =========  =======
class                          r12 cells  r12 mW   r15 cells  r15 mW
=============================  =========  =======  =========  =======
clock-tree buffers             973        24.22    1,232      9.75
scan flops                     2,930      21.41    2,971      19.30
combinational                  24,755     11.63    25,100     11.71
other buffers (repair, hold)   6,125      4.82     6,549      4.96
clock gates                    67         0.49     75         0.34
total                                     62.57               46.06
=============================  =========  =======  =========  =======

The clock tree of r12 was 973 ``sg13g2_buf_16``. That of r15 is 1,194 ``sg13g2_buf_4`` and 38
``sg13g2_buf_2``, up to 23 levels below a clock port or gate (16 on r12), most of the
levels beyond ten being balance and repeater buffers in front of the gates. The free-running ``clk`` tree
carries 270 flops, 38 of them spares, against 627 on r12, and the 398 flops behind the new gates
took the scan flops' power from 21.41 to 19.30 mW. The spares cost 0.22 mW, all of it the spare
flops' clock pins. The SRAMs are not in these figures: estimated from the kit's datasheets and
the workload's enables they draw about 0.12 mW, all in the tag FIFO
(``scripts/sram_power.py``).

The project's own checks, run by ``make signoff`` on the same layout::

    PASS reset_domains: every asynchronous reset comes from its own domain
    PASS power_sources: signoff/crx.toml feeds the database's 70 strap ends of each net
    PASS scan_shift: 8 chains (411/407/407/407/407/407/401/86 flops) shift out after exactly
         their length with both reset pins high, and none shifts with them low
    PASS reset_x: no control output unknown after reset: 737 samples (RTL), 737 samples
         (build/crx/finish/crx.v)
    PASS loop_filter_slack: loop_filter_slack_ns 0.083
    PASS clock_tree_figures: utilization start 52.92% now 63.69%, port-register skew clk
         0.206 ns pclk 0.041 ns, insertion min/mean/max clk 3.759/4.729/5.261 ns
         pclk 0.629/0.643/0.686 ns
    PASS netlist_latency: latency_cycles 10 on build/crx/finish/crx.v, equal to RTL, limit 10
    checks: 7 passed, 0 failed

``make views RUN=r15`` then wrote the hand-off views, and its check passed at every port group
and corner, within 1.3 ps of the 5 ps tolerance::

    PASS sdc func: reads with crx.v and every corner's SPEF without a warning; worst slack (ns)
         slow_1p08V_125C setup 0.022 hold 0.086, typ_1p20V_25C setup 1.296 hold 0.046,
         fast_1p32V_m40C setup 1.991 hold 0.001
    PASS slow_1p08V_125C samples: 97 ports (0 unread), worst setup +1.2 ps (smp_i[42]),
         hold -1.3 ps (smp_q[41]), tolerance 5.0 ps
    abstract: 249 pins, 70 supply straps, obstructions over the die on Metal1 to Metal5, on
         TopMetal1 in 36 rectangles clear of the supply pins by 1.64 um
    PASS abstract check of build/crx/views/crx.lef

The abstract check on release 1.0's LEF, run the same way, fails as it must::

    FAIL views: abstract check of .../crx.lef (release 1.0)
    Error: ... has a TopMetal1 obstruction at (0.0 0.0 2661.6 532.32) um closer than 1.64 um
    to supply pin VSS

``make integration-tables RUN=r15`` wrote the tables of the integration notes. The release
commit's notes had no places for the power tables yet, so ``make power-table`` wrote those two
again afterwards from the same sign-off report, with the tables' column widths mended, and
they were spliced in.

Not run: DRC density, which was not asked for. The SRAMs are the kit's black boxes, and their
access energy is an estimate outside sign-off's figure.
