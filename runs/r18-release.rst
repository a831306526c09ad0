r18: release run of 1.2
=======================

Release 1.2 is commit 2d1c6c6. This layout was built from a fresh clone of that commit with an
empty build folder, in three commands::

    make signoff SIGNOFF_FLAGS=--record
    make views RUN=r18
    make integration-tables RUN=r18

It carries r17's clock trunk and the rest of release 1.2: the six scenes (both modes at
sign-off's three corners, each with sign-off's SDC) from the clock tree on, and an ECO that
routes again only the nets it changes. Three earlier layouts of r18 failed, each on a
cause that the next one fixed:

- The first held the scan controls at 0 during placement too, so placement's repair skipped
  the scan enable, which then reached about 3,000 pins unbuffered. The ECO read it on the
  routed wires and would have stopped::

      slow  electrical misses: slew 3009, capacitance 0, fanout 0
      u_interp_bank.lanes[3].u_on_i.parabolic.mu_3[1]_reg/SCE    2.51  159.94 -157.43 (VIOLATED)

  Placement leaves the controls free again. Its database is then the same as r17's.
- The second ran the ECO in two rounds and ended at -0.060 ns. Each round lost to routing
  again more than it had won: the first 0.264 ns, the second 0.121 ns.
- The third ran up to four rounds (commit 0e5f2f4) and ended at -0.041 ns, each later round
  losing 0.10 to 0.12 ns on the same path. That path is the carrier loop's longest, from
  ``u_carrier.product[9]_reg`` to ``u_carrier.integral_7[20]_reg``, whose capture registers
  were clocked 0.23 ns before the launching ones at the slow corner with derates. The ECO now
  puts useful skew on the routed wires before it sizes (floorplan notes).

Stage times of the release build: synthesis 20 s, placement 68 s, clock tree 245 s, routing
593 s, ECO 636 s and fill 90 s. The six scenes cost most of the growth against r15 (clock tree
132 s, routing 469 s), since each reading of the SDCs measures every register's clock arrival
in all six.

Clock tree
----------

The tree stage's reports (flow estimates on placement parasitics, slow corner)::

    clock trunk: 64 buffers, 32 taps, 349 sinks
    clock fanout: 22 buffers

The builder's estimate put the groups' mean arrivals between 1.99 and 2.44 ns at the slow
corner with derates. No gate qualified for the stage's own useful skew. Clock-tree buffers by
size and by level below the clock port or a clock gate, from ``scripts/power_table.tcl``:

================  ==========  ========  ==========  ========
cell              r15 count   r15 mW    r18 count   r18 mW
================  ==========  ========  ==========  ========
sg13g2_buf_2      38          0.34      0           0.00
sg13g2_buf_4      1,194       9.41      909         7.21
sg13g2_buf_8      0           0.00      32          0.54
sg13g2_buf_16     0           0.00      17          0.76
all               1,232       9.75      958         8.51
================  ==========  ========  ==========  ========

=====  =====================  =====================================================
level  r15, ``sg13g2_buf_4``   r18, ``sg13g2_buf_16`` / ``sg13g2_buf_4`` / ``sg13g2_buf_8``
=====  =====================  =====================================================
0      77                     1 / 76 / 0
1      325                    1 / 366 / 0
2      282                    1 / 256 / 0
3      99                     2 / 64 / 1
4      53                     4 / 0 / 0
5      27                     8 / 0 / 0
6      23                     0 / 3 / 31
7      3                      0 / 18 / 0
8      3                      0 / 28 / 0
9      3                      0 / 36 / 0
10     5                      0 / 42 / 0
11     7                      0 / 20 / 0
12-23  287                    none
=====  =====================  =====================================================

Levels count every buffer below the clock port or a clock gate, so a gate's own tree starts
again at 0. On r18 levels 0 to 5 at the port are the trunk, and 6 holds the taps and feeds.
r15's 38 ``sg13g2_buf_2`` are left out of its column. The insertion at the registers, from the
views check (no derates, ideal clock pin):

========  ===============  =========  =========  =========  =========
clock     corner           r15 mean   r18 min    r18 mean   r18 max
========  ===============  =========  =========  =========  =========
``clk``   slow_1p08V_125C  4.404 ns   1.690 ns   1.941 ns   2.353 ns
``clk``   typ_1p20V_25C    2.675 ns   1.077 ns   1.235 ns   1.481 ns
``clk``   fast_1p32V_m40C  1.716 ns   0.734 ns   0.834 ns   0.983 ns
========  ===============  =========  =========  =========  =========

ECO
---

The ECO's record, on the extracted wires with sign-off's corner capacitance::

    == routed, extracted
    func  slow setup wns  -0.096 ns  tns    -0.946 ns  hold wns   0.170 ns  tns    0.000 ns
    port registers of clk: 144, mean arrival 2.109 ns
    == round 1, repaired, before routing
    func  slow setup wns   0.151 ns  tns     0.000 ns  hold wns   0.171 ns  tns    0.000 ns
    round 1 routed again: 198 nets (171 with changed pins) in 154 s, setup wns -0.143 ns ...
    == round 2, repaired, before routing
    func  slow setup wns   0.068 ns  tns     0.000 ns  hold wns   0.177 ns  tns    0.000 ns
    round 2 routed again: 11 nets (11 with changed pins) in 144 s, setup wns -0.032 ns ...
    == after ECO, extracted
    func  slow setup wns   0.036 ns  tns     0.000 ns  hold wns   0.177 ns  tns    0.000 ns
    func  fast setup wns   2.041 ns  tns     0.000 ns  hold wns   0.030 ns  tns    0.000 ns
    shift fast setup wns  28.466 ns  tns     0.000 ns  hold wns   0.030 ns  tns    0.000 ns
    clock pins over 140 ps at typ: 0
    cells added: 7
    cells resized: 37

No port register was more than 0.35 ns from the mean, so none was listed and the ECO put no
buffer in front of a port register's clock pin (r15: 12).

Its useful skew put one ``sg13g2_buf_4`` in front of six clock gates:

::

    u_interp_bank.lanes\[2\].u_mid_i.gates\[2\]...   8 registers  in -0.090 ns  out 1.994 ns
    u_interp_bank.lanes\[3\].u_gate.u_gate           72 registers  in -0.087 ns  out 2.169 ns
    u_carrier.u_gate_7.u_gate                        62 registers  in -0.081 ns  out 0.468 ns
    u_interp_bank.lanes\[0\].u_gate.u_gate           74 registers  in -0.076 ns  out 2.242 ns
    u_interp_bank.lanes\[1\].u_mid_i.gates\[2\]...   8 registers  in -0.063 ns  out 2.380 ns
    u_marker.u_gate_8.u_gate                         19 registers  in -0.002 ns  out 2.538 ns

Routing again only the changed nets kept every other wire, and its cost is the slack lost
between each round's sizing and the same round's extraction. The 20 ps asked for was not met
in any attempt:

==========================================  ==============  =================================
attempt                                     nets routed     slack lost to routing again
==========================================  ==============  =================================
whole design routed again (r15)             all             0.130 ns
one round, incremental global routes (r15)  399             0.153 ns
one round, full global route after (r15)    about 400       0.154 ns worst, 5 ps median
two rounds (r17's routed database)          225, 18         0.149 ns, then 0.040 ns
four rounds, no skew (r18, third layout)    219, 27, 26,    0.264, 0.121, 0.115 and 0.103 ns
                                            25
two rounds after useful skew (r18)          198, 11         0.143 ns, then 0.032 ns
==========================================  ==============  =================================

The nets of resized and moved cells are routed from scratch around wires that stay, and come
back 10 to 45 ps slower each than the sizing assumed. Incremental global routing also puts
some long nets on Metal3 where the route stage had them on Metal5. A sizing that timed its
changes on estimated new wires would avoid this, and OpenROAD cannot mix extracted and
estimated parasitics in one session. The item stays open in the README. It is not a sign-off
item.

Flow against sign-off
---------------------

The ECO's last extraction against sign-off's timing of the finished layout, worst slack in ns:

=====  ===============  =========  =========  ======  ========  ========  ======
mode   corner           ECO setup  sign-off   gap ps  ECO hold  sign-off  gap ps
=====  ===============  =========  =========  ======  ========  ========  ======
func   slow_1p08V_125C  0.036      0.0361     -0.1    0.177     0.1771    -0.1
func   typ_1p20V_25C    1.387      1.3898     -2.8    0.092     0.0918    +0.2
func   fast_1p32V_m40C  2.041      2.0452     -4.2    0.030     0.0301    -0.1
shift  slow_1p08V_125C  26.323     26.3238    -0.8    0.209     0.2086    +0.4
shift  typ_1p20V_25C    27.699     27.7020    -3.0    0.108     0.1077    +0.3
shift  fast_1p32V_m40C  28.466     28.4696    -3.6    0.030     0.0301    -0.1
=====  ===============  =========  =========  ======  ========  ========  ======

The largest gap is 4.2 ps, within the 10 ps asked for, and the ECO prints three decimals. Sign-off
reads each corner in a session of its own and picks its reference register for that corner,
while the ECO holds all six scenes. On r15 the old ECO was 92 ps (typical setup), 50.5 ps (fast
setup) and 31.3 ps (fast hold) apart from sign-off (``runs/r15-scenes-check.txt``).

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
            note: density was not checked
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): rtl/crx_sram_256x48.sv:68: u_snapshot.u_snap_hi.read_data is never reset
            note: survivor 99 (control): rtl/crx_timing.sv:50: u_timing.valid_7 stuck at 1
            note: survivor 105 (control): rtl/crx_sram_256x64.sv:24: u_trace.u_trace.read_enable stuck at 1
            note: survivor 108 (control): rtl/crx_sram_256x64.sv:48: u_trace.u_trace.read_issued is never reset
    PASS  gatesim      24 of 24 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's seven checks passed (``checks: 7 passed, 0 failed``), the clock figures with a
mean ``clk`` insertion of 1.972 ns at the registers against the limit of 2.5 ns. The whole
``make signoff`` took 55 minutes on 15 cores.

Figures against r15
-------------------

Sign-off's report, the power table, the views check and the corner figures:

==============================================  ===========  ===========
figure                                          r15          r18
==============================================  ===========  ===========
setup, slow corner                              +0.022 ns    +0.036 ns
hold, worst (fast corner, both modes)           +0.0007 ns   +0.030 ns
hold at the fast corner, samples                +0.0007 ns   +0.193 ns
hold at the fast corner, APB inputs             +0.115 ns    +0.111 ns
hold at the fast corner, symbols                +0.133 ns    +0.127 ns
hold at the fast corner, actuator               +0.741 ns    +0.753 ns
hold at the fast corner, APB outputs            +0.136 ns    +0.122 ns
clock-pin padding buffers                       12           0
clock-pin slew at the typical corner            94.6 ps      135.2 ps
port-register skew                              0.239 ns     0.164 ns
mean ``clk`` insertion, slow corner             4.40 ns      1.94 ns
power on the workload                           46.06 mW     44.65 mW
power of the clock-tree buffers                 9.75 mW      8.51 mW
power of the scan flops                         19.30 mW     19.31 mW
static IR drop                                  1.19 mV      1.14 mV
loop-filter slack (``loop_filter_slack``)       +0.083 ns    +0.325 ns
cell area                                       530,380 um2  515,732 um2
utilization after routing                       63.7%        62.6%
==============================================  ===========  ===========

The sample port's hold rose from 0.7 ps to 0.19 ns, since its registers' clock is no longer
delayed by padding. The block's worst hold is now 30 ps, the ECO's own margin, on a path that
sizing left there in both modes. The clock-pin slew rose because a few leaf clusters behind the
snapshot gate lie along the SRAM edge, and it stays 15 ps under the limit. The views check
passed at every port group and corner, and the abstract check passed.

The layout picture (``runs/crx_layout.png``, ``make trunk-picture``) draws the trunk in white
and the taps, feeds and free-register buffers in cyan over the signal metals. On this layout
``make views-fault`` fails as it must (``act_cmd[7] max +44.7 ps`` at the slow corner with one
pin's arcs scaled by 1.01), and ``make views-abstract-check`` fails on the release 1.0 abstract
(TopMetal1 obstruction closer than 1.64 um to ``VSS``). Not run: DRC density, which sign-off
does not check.
