Dryas-CRX floorplan and clocking
================================

Dryas-CRX is placed as one flat macro in a shallow strip between the ADC deserializer to the
north and the LDPC decoder to the south, with the laser actuator's driver at the die edge to the
east. Data enters along the north edge, leaves along the south edge, and the carrier loop turns
east. The floorplan follows that flow. All figures below come from the flow's own reports of the
run named in each table, and the scripts find every object by query (master name, port name).

Outline
-------

The outline is the die, a 5:1 rectangle of the area that a starting utilization of 53% gave
at RTL freeze. It was fixed then and no longer follows the netlist, so that the chip's floorplan
can keep a slot of exactly this size between the deserializer and the decoder. The core is the
die less a pin margin of about 10 um on every side. Its origin sits on the routing grid, and it
is rounded down to whole rows (3.78 um) and sites (0.48 um), which leaves 10.68 um at the north
edge.

====================================  =====================================  ====================
figure                                value                                  source
====================================  =====================================  ====================
standard cells at RTL freeze          386,001 um2                            synthesis, r02
SRAMs, 2 x 70,850 + 2 x 93,180        328,061 um2                            LEF
die                                   2,661.60 x 532.32 um, 1,416,823 um2    frozen, 5.000:1
core                                  2,641.44 x 510.30 um, 1,347,927 um2    135 rows, 5,503 sites
core origin                           (10.08, 11.34) um
starting utilization                  52.97% of the core                     frozen area
====================================  =====================================  ====================

Up to r10 the pin margin was added to a 5:1 core, which gave a 4.85:1 die of 2,621.76 x
540.54 um. The floorplan check (``make check-floorplan``) holds the die to 5:1 and to the frozen
area, and fails on that earlier outline.

SRAM rows
---------

The four SRAMs block Metal1 to Metal4, so they are placed in two rows along the long edges at
the west end, where the wide memory buses have no latency requirement.

==========================  ======================================================  ===========
row                         macros                                                  orientation
==========================  ======================================================  ===========
north, flush with the edge  ``u_snap_lo``, ``u_snap_hi`` (256x48), 1,193 um long    R0, pins
                                                                                    face south
south, flush with the edge  ``u_trace``, ``u_tags`` (256x64), 1,569 um long         MX, pins
                                                                                    face north
==========================  ======================================================  ===========

Each macro has a 10 um halo, as a placement blockage and cut rows. The band between the rows is
about 250 um high and holds the APB bridge, register file and memory controllers. The macros'
pins all lie on one long edge, so every pin faces the band. The SRAM read path (clock to
``A_DOUT`` of 5.15 to 5.36 ns at the slow corner, into a flop placed at the pin) keeps about
1.0 ns of slack after placement (r12).

Pins
----

==================  ============  ============================================================
group               edge          placement
==================  ============  ============================================================
``smp_*``           north         east of the snapshot SRAMs, sample 0 at the west, each
                                  sample's I and Q bits side by side, so that each lane's window
                                  lies above its interpolators
``sym_*``           south         east of the south SRAMs, above the decoder
``act_cmd``         east          centred on the edge, 80 um span
APB, clocks,        west          in the band between the SRAM rows, ``clk`` at mid-height
resets, scan
==================  ============  ============================================================

Vertical pins are on Metal2 and horizontal ones on Metal3.

Power grid
----------

The grid uses Metal1 rails, 6 um TopMetal1 straps across the core at a 75.6 um pitch, which are
the block's supply pins for the chip's TopMetal2 to land on, and 2 um Metal5 straps at a 10 um
pitch over each SRAM that cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
meet the TopMetal1 straps. TopMetal2 is left to the chip.

The static drop limit is 3% of 1.2 V, 36 mV, shared with the chip's own grid. At 100 mW (about
83 mA at 1.2 V) a TopMetal1 strap (0.021 ohm per square, 6 um wide, 532 um long) carries about
4.8 uA per um. Fed from both ends its drop is about 0.6 mV, and fed from one end about 2.3 mV.
The Metal1 rails between straps add about 0.05 mV. The block's own share of the budget is
therefore small, and the rest is left to the chip.

Clocking
--------

``clk`` enters on the west edge at mid-height and is buffered east as a trunk before the leaf
tree. ``pclk`` reaches only the ``pclk`` half of the APB bridge. Every pipeline stage has its
own clock gate (``sg13g2_slgcp_1`` behind ``crx_clock_gate``), enabled by the valid of the data
entering the stage, with ``scan_en`` as its test enable. Registers that hold for most cycles
have gates of their own too, opened only when they load: the SRAM read data in the cycle after
a read, the configuration registers on a register write, the read indices, the popped tag's
upper half and the tag FIFO's counters. The gates are held open while their domain's reset is
asserted, so that every register sees clock edges with its reset low.

The tree is planned from its loads. A flop's clock pin is 2.9 fF, a clock gate's 5.0 fF, and a
routed clock wire about 0.15 fF/um. The kit's fanout limit of 8 binds clock nets too, so a leaf
cluster holds at most eight sinks within 60 um, which loads its buffer with about 24 fF of pins
and 15 to 20 fF of wire. ``sg13g2_buf_4`` (3.7 fF input, 1.2 pF limit) drives that with a slew
well under the 150 ps that sign-off allows at the typical corner, and so it serves as root,
tree and leaf buffer. The tree builder would otherwise pick ``sg13g2_buf_16`` everywhere,
because it derates every buffer's load limit a hundredfold when it chooses (r13). Four steps
follow the builder in the clock-tree stage, and the ECO stage adds two more:

- Clock wires longer than 250 um get ``sg13g2_buf_4`` repeaters. The builder left some
  branches as single wires of 500 um and more, whose far end was slow at the typical corner.
- A clock net with more than eight loads has them split, west to east, into groups of eight
  behind new buffers. The builder hung 16 buffers on the root of one gate's small H-tree.
- The registers behind each clock gate, and the free-running registers as one group, are
  balanced to a common target. The builder times each gate's subtree from its own estimate,
  and on the first tree of the gated netlist the groups' mean arrivals spread from 3.30 to
  4.17 ns at the slow corner, with the carrier's stage-6 registers 0.65 ns after its stage-7
  ones. Each group that arrives more than 60 ps before the 70th percentile of the groups'
  means gets buffers in front of its gate's clock pin, about one for every 130 ps. The
  free-running registers hang on one tree that spans the die, whose leaves lie more than
  1 ns apart, so that group is judged by its latest register. Judged by its mean on r14, it
  got 1.1 ns at its root, and its latest leaf then launched ``u_timing.ki_copy`` 1.2 ns after
  the timing integrator's clock.
- After the stage's setup repair, a gate whose registers still end failing paths, and start
  paths with slack to spare, gets buffers in front of its clock pin (useful skew). It gets
  enough to cover the miss and 50 ps more, but never so many that its own outgoing paths
  keep less than 100 ps. Hold repair follows.
- The ECO stage splits or upsizes the drivers of clock pins that still see more than 140 ps
  at the typical corner on the routed wires, with ``sg13g2_buf_8`` as the largest buffer. It
  also delays every register on a ``clk`` port path that arrives more than 0.35 ns before
  their mean, since sign-off holds them to 0.5 ns of it and the free-running tree's early
  leaves carry a few of them (``sym_mark_reg``, ``sym_valid_reg`` and
  ``u_sample_in.window_valid_reg``, four buffers each on r15).

Clock gates are placed by the placer beside the logic that drives their enable, and they sit
32 um from the centroid of their registers on average and 142 um at most on r15
(``scripts/clock_gates.tcl``). Their subtrees therefore start with a short wire, and the
balance delay goes in front of the gate, where it costs one buffer per gate rather than one per
leaf.

The table compares the tree of release 1.0 (r12) with that of release 1.1 (r15), from
sign-off's per-instance power on the workload at the typical corner (``scripts/power_table.tcl``).

=======================================  =====================  =====================
figure                                   r12                    r15
=======================================  =====================  =====================
clock-tree buffers                       973 ``sg13g2_buf_16``  1,194 ``sg13g2_buf_4``,
                                                                38 ``sg13g2_buf_2``
levels below a clock port or gate        0 to 16                0 to 23
power of the clock-tree buffers          24.22 mW               9.75 mW
power of the scan flops                  21.41 mW               19.30 mW
flops on the free-running ``clk`` tree   627                    270 (38 of them spares)
clock gates                              67                     75
block power on the workload              62.57 mW               46.06 mW
=======================================  =====================  =====================

The 1,232 buffers of r15 are more than r12's 973, since the balance, the repeaters and the
fanout split add about 160, but each draws about a third of the power. The deeper tree takes
3.48 to 4.91 ns at the slow corner from the ``clk`` pin to the registers (mean 4.40, without
derates, from the views check), against 1.78 to 2.15 ns (mean 1.94) on r12, so 5% OCV takes
more of each cycle, and the useful skew and the ECO's sizing win it back.
Sign-off's clock checks pass at every corner: clock-pin slew at the typical corner at most
94.6 ps against 150, and port registers within 0.239 ns of their mean against 0.5.

Both loops take their inputs from interpolators all along the strip, and the paths that cross
it to the east end are the longest after routing. Up to r10 the carrier and timing loops summed
the interpolants and shifted the sums by their gains in that one cycle (stage 6), and the
layouts met the clock only with a delay cell (``sg13g2_dlygate4sd2_1``, about 0.33 ns at the
slow corner) behind the stage-6 clock gate of each loop, paid for by the integrators' slack. How
much of that delay was a real gain depended on where the tree placed the two branches. On r08
the carrier's stage-6 branch arrived early enough to cancel it.

The RTL now removes the cause (R-3 in the design review). The carrier registers each lane's
9-bit product at stage 6, so the crossing and the sum with its shifts fall into two cycles
instead of one. The timing loop registers only its 11-bit error sum at stage 6 and takes the
shifts at stage 7. The clock-tree script no longer adds the delay cells, and every register of a
stage shares its gate's branch of the tree.

The routed layout then goes through an ECO stage before fill. It reads the routed wires with
sign-off's corner capacitance, splits or upsizes the drivers of clock pins that see more than
140 ps of slew at the typical corner, repairs every driver that is above 85% of a slew or
capacitance limit, sizes cells on the worst setup paths until they have 0.15 ns to spare, and
routes again. The resizer's own sizing and pin swaps go first, and a cell-by-cell sizing that
keeps hold above its margin in both modes and at every corner follows. A clock driver is upsized only when its slow sinks lie within 100 um, and otherwise its net is
split, since a long wire stays slow behind any driver. Routing again cost 70 ps of slack on
r12, 0.34 ns on r14 and 0.13 ns on r15. The stage stops if any slew,
capacitance or fanout limit is still broken on the extracted wires after routing. Like
sign-off, it leaves antenna diodes out of a net's fanout.

From the clock tree on, the flow times the function and shift modes at sign-off's three corners
in one session, one OpenSTA scene for each pair, and each mode reads the same SDC as in sign-off.
The scan controls are then held at 0 in function mode, so repair sees only true paths, and the
shift paths get their hold repair in the shift mode. Port budgets count from a register chosen
by the mean clock arrival, so the SDCs are read again after the tree is built, once there are
wires to time it with, and after the ECO adds clock buffers or reads new extracted wires. On
r18's signed-off layout the flow's worst setup and hold slack agree with sign-off's within
1.3 ps in every mode and corner. The rest comes from the reference register, which sign-off
picks for each corner alone and the flow for the three corners together.

After the carrier's product stage, the paths that bind are the interpolators' stage 5, where an
18 x 9 multiply, the offset and the rounding fill one cycle, and the loops' stage 7. The placer
puts both loops' registers near the register file in the west band rather than beside the lanes
(r11). On r15 the routed layout read -0.638 ns in the flow's own timing, whose worst paths start
at the free scan controls, and -0.274 ns on the worst function path (the carrier's stage 7).
The ECO's sizing took it to +0.152 ns before routing again, and sign-off read +0.022 ns.

The only crossing between the clocks is the APB bridge: a four-phase request and acknowledge,
each through a two-stage synchronizer, and holding registers that stay unchanged while the
other side reads them. Each domain's reset reaches the other half of the bridge as a flag,
which the other clock samples through two stages and which is cleared by an acknowledge that
returns through two more. Each crossing is bounded by one ``clk`` period in the constraints,
with no hold check. The two reset synchronizers (``rst_n`` into ``clk`` and ``presetn`` into
``pclk``) assert asynchronously in their own domain only and release after two edges.

Scan
----

Every flip-flop is a scan flip-flop, replaced before the power grid is built and stitched by
location after global placement into eight chains, seven in ``clk`` (about 400 flops each) and
one in ``pclk`` (82 flops). No chain crosses a domain or ends on a synchronizer's first stage.
