r13: clock tree of small buffers on r12's placement
=====================================================

Release 1.0 spends 24.2 of its 62.6 mW in 973 clock-tree buffers, every one of them
``sg13g2_buf_16`` (``scripts/power_table.tcl`` on r12's sign-off table). The clock-tree log says
why::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

The builder picks its sink buffer by derating every buffer's load limit a hundredfold, so it
took the largest one for leaves that drive eight flops within 60 um (about 40 fF), and the root
and tree buffers follow the root buffer. r13 keeps r12's placed database and changes only the
clock-tree stage, so that the tree's cost and its timing can be read on their own.

Clock-tree variants
-------------------

Each variant ran the clock-tree stage with its repair on r12's placed database. Power is
estimated at the typical corner on placement parasitics with the activity of r12's sign-off
workload, the clock buffers taking the activity of the pin that roots them. On r12's own tree
this estimate gives 62.39 mW, against sign-off's 62.57 mW on the routed layout.

=====================================  ===========  ========  ==========  ==============
buffers (root, tree, leaf)             tree (mW)    all (mW)  setup (ns)  hold fast (ns)
=====================================  ===========  ========  ==========  ==============
buf_16, buf_16, buf_16 (r12)           24.14        62.39     -0.072      +0.063
buf_8, buf_8, buf_2 (derate 1.0)       13.92        51.89     -0.197      +0.056
buf_16, buf_16, buf_2 (derate 1.0)     22.65        60.78     -0.219      +0.062
buf_8, buf_8, buf_4                    12.85        50.87     -0.223      +0.067
buf_4, buf_4, buf_4                    9.65         47.64     -0.334      +0.069
buf_4, buf_4, buf_2                    9.39         47.32     -0.387      +0.065
=====================================  ===========  ========  ==========  ==============

Setup and hold are the flow's own figures after the stage's repair, with the scan controls
left free, so the worst setup path of the ``sg13g2_buf_4`` tree is ``scan_en`` into a clock
gate's test enable, which sign-off holds at 0 in function mode. Without it the worst is
-0.141 ns (``u_timing.step`` into a lane's phase). The buffers named ``_f_`` at the end of each
H-tree take the root buffer's size, so the root buffer decides most of the tree. We took
``sg13g2_buf_4`` throughout, which leaves each leaf well inside its slew limit.

Routing and ECO
---------------

The tree of ``sg13g2_buf_4`` routed with no overflow, and the flow's slack after global-route
repair was -0.953 ns against r12's -0.942. The ECO stage read::

    == routed, extracted
    slow  setup wns  -0.412 ns  tns   -11.534 ns  hold wns  -0.056 ns
    clock pins over 140 ps at typ: 6
      u_carrier.valid_8_reg/CLK                           218.9 ps
    == repaired, before routing
    slow  setup wns   0.109 ns  tns     0.000 ns  hold wns   0.013 ns
    == after ECO, extracted
    slow  setup wns   0.018 ns  tns     0.000 ns  hold wns   0.018 ns
    fast  setup wns   2.031 ns  tns     0.000 ns  hold wns   0.006 ns
    clock pins over 140 ps at typ: 1
      u_carrier.valid_8_reg/CLK                           236.9 ps
    fast  electrical misses: slew 0, capacitance 0, fanout 1
    clkbuf_4_8_0_clk_regs/X                   8     15     -7 (VIOLATED)

Timing closed, but the stage stopped on its electrical check, and the layout was not signed
off. Two faults came out of it:

- ``u_carrier.valid_8_reg`` hangs directly on a tree buffer 540 um away, and that buffer also
  drives a leaf 1,150 um away. With ``sg13g2_buf_16`` the wire's slew stayed low, with
  ``sg13g2_buf_4`` it does not, and the ECO only upsized the driver, which cannot help a slow
  wire. Routing again then put nine antenna diodes on that long net.
- The ECO counted those diodes into the net's fanout, which sign-off does not.

Fixes for the next layout: the clock-tree stage repairs clock wires longer than 250 um with
``sg13g2_buf_4`` repeaters (36 nets, 73 buffers on the gated netlist), the ECO splits a slow
clock net whose sinks lie more than 100 um from the driver instead of upsizing it, and the
ECO's electrical check counts fanout without antenna diodes. Read again that way, r13's final
database shows no fanout miss, and with a fanout limit of 4 set for the test the same check
reports 2,380 misses.

Not run on r13: fill, GDS and sign-off.
