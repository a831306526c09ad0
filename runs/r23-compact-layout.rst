r23: first full compact layout
==============================

r23 ran the whole compact flow (``make compact``) on r22's t1 outline, 2,452.80 x 490.56 um,
in the working build folder from commit 4e3f08d's scripts, and then sign-off
(``signoff run signoff/crx_compact.toml``) on its finished database. Placement ran on 4 threads
and the back end on 8, as in the base. Its placement stage gave the same timing report as t1's, line for line.

Violations by class
-------------------

The flow's own reports after each stage, at the slow corner unless named:

==========================  =========================================  ===========================
stage                       what was left                              fixed by
==========================  =========================================  ===========================
clock tree, repaired        nothing: setup +0.143 ns, hold +0.071 ns   (r18: +0.062, +0.074)
routed, extracted           setup -0.129 ns (TNS -0.747 ns), clock     the ECO stage
                            pins over 140 ps at the typical corner: 5
                            (``u_tag_fifo.dropped[*]``, 171.7 ps)
after the ECO stage         nothing: setup +0.048 ns, hold +0.007 ns   
                            (fast), 0 slew, capacitance or fanout
                            misses
==========================  =========================================  ===========================

The routed layout read 33 ps worse than r18's at the same point (-0.096 ns) and had one clock
net with five slow pins, the tag FIFO's dropped-tag counter, whose leaf cluster stretched along
the trace SRAM's edge. The ECO stage, the base's own script, split that net with one
``sg13g2_buf_8``, put two useful-skew buffers in front of one stage-5 gate of lane 0 and one
each in front of three other gates (lanes 2 and 3, the marker's stage 8 and the carrier's stage
7), resized 27 cells on the worst setup paths, and met setup after one round of routing again.
Nothing was left for a later class.

Sign-off
--------

Sign-off passed 29 of its 30 checks. The one that failed was ``record``, because
``runs/signoff.csv`` had no row for ``crx_compact`` yet, which only the release run writes::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for crx_compact: run once with --record, and commit it
    figures: ... die_area_um2=1.2032e+06 core_area_um2=1.1402e+06 cell_area_um2=5.0955e+05
      wire_length_um=1.5477e+06 power_mw=43.82 period_ns=7.407 setup_slack_ns=0.047995
      hold_slack_ns=0.00734 ...

The worst hold, +7.3 ps at the fast corner in both modes, is a scan link inside lane 0's middle
interpolator (``parabolic.t_4[6]`` into ``y[4]`` through ``SCD``). The capture register's gate
took two of the ECO's useful-skew buffers, about 0.13 ns of later clock, and the link has no
logic of its own. It meets the 50 ps hold uncertainty with 7 ps to spare, against r18's 30 ps.
We left it, since the ECO stage is the base's and its hold margin was met before routing again
(+0.017 ns), and listed it as a thin figure.

===================================  ===============  ===============
figure                               r23 (compact)    r20 (1.3)
===================================  ===============  ===============
setup, slow corner                   +0.048 ns        +0.036 ns
hold, fast corner                    +0.0073 ns       +0.030 ns
routed cell area                     509,554 um2      515,732 um2
utilization after routing            73.5%            62.6%
repair and hold buffers              5,401, 4.34 mW   5,921, 4.78 mW
clock-tree buffers                   924, 8.36 mW     958, 8.52 mW
power on the workload                43.82 mW         44.66 mW
routed wire length                   1.548 m          1.661 m
static IR drop                       1.14 mV          1.14 mV
===================================  ===============  ===============

The power table is ``make power-table`` on r23's sign-off output. The wire length is the
router's total after the ECO stage. Since the die is 15% smaller, the wires are 7% shorter,
the repair buffers 9% fewer, and the block's power 0.84 mW lower.

Picture and regions
-------------------

The finished layout's densities are band 69.4%, east 64.5% and strip 57.8% (``make
region-budget``). The latency-free units have 90.2% of their logic in the band, and the
interpolator bank and sample registers 98.2% east of the north row, both from the floorplan
check in compact mode. The longest stage-5 to stage-6 register pair spans 1,252 um (r18:
1,345 um).
