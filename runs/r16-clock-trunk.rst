r16: first clock trunk
======================

This layout takes r15's placement (the placement stage's inputs did not change) and replaces
its clock tree with the trunk of the floorplan notes: ``sg13g2_buf_16`` from the ``clk`` pin to
the die centre, an H-tree to eight column nodes, two taps for each column and the builder's
``sg13g2_buf_4`` leaf trees below the taps and the clock gates. Gates of more than 16 registers
hang on feeds beside the taps and gates of more than 60 on the column nodes. The balance
passes, the repeater step and the ECO's port-register buffers are gone. It was built in the
working build folder, in two attempts, and neither reached sign-off.

The first attempt got through routing, and its route stage listed eleven clock nets over the
kit's fanout limit::

    clkbuf_0_clock_tap_0_south_net/X          8     16     -8 (VIOLATED)
    clkbuf_0_u_interp_bank.lanes[0].lane_clk/X      8     16     -8 (VIOLATED)

The builder hangs sixteen buffers on the root of a tree, which r15 had mended with a split step
that the new stage had dropped. The step was put back, and the ECO of that attempt was stopped.

The second attempt stopped in its own ECO stage, on an electrical miss after routing::

    slow  electrical misses: slew 0, capacitance 2, fanout 0
    u_snapshot.u_snap_hi.u_macro/A_DOUT[45]    0.06    0.07   -0.00 (VIOLATED)

``A_DOUT[45]`` drives a repair buffer (``wire14041``) that the placement stage put 200 um
west of the pin. The clock-tree stage moved only the registers after ``A_DOUT`` to their pins,
not a buffer, and r15 had passed with the same buffer by a few fF. The stage now moves every
load of an ``A_DOUT`` net to its pin.

Its ECO record, on the extracted wires with sign-off's corner capacitance, and the clock
figures of its database with the ECO's SPEF:

===========================================  ===========  ===========
figure                                       r15          r16
===========================================  ===========  ===========
setup, routed, before the ECO                -0.638 ns    -0.301 ns
setup after the ECO                          +0.022 ns    -0.004 ns
hold after the ECO, fast corner              +0.032 ns    +0.044 ns
mean ``clk`` insertion at the registers      4.40 ns      1.96 ns
port registers over 0.35 ns from the mean    3            4 (worst -0.458 ns)
===========================================  ===========  ===========

The port registers that arrived early were free-running ones on the taps (``sym_slip[0]``,
``sym_slip[1]``, ``sym_mark`` and ``u_sample_in.window_valid``), whose trees have no gate in
them. That led to the free-register buffers of r17.
