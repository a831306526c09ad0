Dryas-CRX integration notes
===========================

These notes are for the modem's top-level owner, who places Dryas-CRX between the ADC
deserializer and the LDPC decoder. The block is one flat hard macro with no partitions.

Outline and RTL freeze
----------------------

The RTL was frozen together with the outline below. Any later RTL change needs a reason from a
report, a review finding or a failing test, and is recorded in ``runs/``.

=================  ======================================================
item               value
=================  ======================================================
die                2,621.76 x 540.54 um (1,417,166 um2), origin at (0, 0)
core               2,601.60 x 517.86 um, origin at (10.08, 11.34) um
north edge         ``smp_*``, x = 1,230 to 2,604 um
south edge         ``sym_*``, x = 1,615 to 2,595 um
east edge          ``act_cmd``, y = 233 to 308 um
west edge          APB, clocks, resets, scan, y = 151 to 389 um
=================  ======================================================

Pins are on Metal2 (north and south edges) and Metal3 (east and west edges) at the die
boundary. The block's signals use Metal1 to Metal5. TopMetal2 is free above the whole block.

Power
-----

The supply pins are the TopMetal1 straps, ``VDD`` and ``VSS``, 6 um wide at a 75.6 um pitch,
running the full height of the block. The chip joins each strap from TopMetal2, at least at both
ends. The static drop inside the block, fed at the strap ends, is part of the 3% budget, and
the chip's own grid must stay within what is left. The sign-off run reports the block's share.

Clocks and resets
-----------------

``clk`` is the ADC sample clock divided by eight (135 MHz). It must arrive at the west pin with
the phase at which the deserializer launches ``smp_*``, because the sample ports are budgeted
against the mean clock arrival at the block's registers (2.6 ns of input delay). ``pclk`` is the
APB clock (50 MHz), asynchronous to ``clk``. Both resets are asynchronous active-low inputs with
their own synchronizers inside. Each acts asynchronously only on its own clock domain and reaches
the other half of the APB bridge as a synchronized flag, so the chip may assert either reset at
any time and in any order. The clock insertion delay inside the block is reported by the
project's clock figures script.

Port timing
-----------

The budgets are those of the specification: samples in 2.6 ns, soft symbols out 3.0 ns, actuator
command out 4.0 ns (20 fF, since it runs to the die edge), APB in and out 8 ns of the 20 ns
``pclk`` period, all against the mean clock arrival at the block's port registers. Inputs are
characterized with an ``sg13g2_buf_4`` driver and outputs with 10 fF.

Test
----

``scan_mode`` and ``scan_en`` are 0 in function mode. In shift mode both are 1, both clocks run
at 25 MHz, the reset synchronizers are bypassed and the SRAM enables are held low. With the
synchronizers bypassed, ``rst_n`` and ``presetn`` act on the flip-flops directly, so the tester
must hold both high while shifting. A reset pin left low holds every flip-flop of its domain at
its reset value and the chains do not shift. The shift constraints set both pins to 1. The eight
chains run from ``scan_in[k]`` to ``scan_out[k]``, seven in ``clk`` and chain 7 in ``pclk``.
``scan_out`` is held low in function mode.
