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
tree, with ``sg13g2_buf_16`` at the root and a buffer every 100 um. The kit's fanout limit of 8
binds the clock tree too, so leaf clusters hold at most eight sinks within 60 um. The mean
clock arrival at the port registers is 2.13 ns at the slow corner and 0.94 ns at the fast one
in the sign-off run of r12. Every pipeline stage has its own clock gate (``sg13g2_slgcp_1`` behind
``crx_clock_gate``), enabled by the valid of the data entering the stage, with ``scan_en`` as its
test enable. The gates are held open while their domain's reset is asserted, so that every
register sees clock edges with its reset low. ``pclk`` reaches only the ``pclk`` half of the APB
bridge.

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
140 ps of slew at the typical corner (the south-edge symbol registers hang on long leaves),
repairs every driver that is above 85% of a slew or capacitance limit, upsizes cells on the
worst setup paths until they have 0.10 ns to spare while fast-corner hold keeps its margin, and
routes again. Routing again costs about 70 ps of slack. The stage stops if any slew,
capacitance or fanout limit is still broken on the extracted wires after routing.

After the carrier's product stage, the paths that bind are the interpolators' stage 5, where an
18 x 9 multiply, the offset and the rounding fill one cycle. The placer puts both loops'
registers near the register file in the west band rather than beside the lanes (r11), which
leaves the carrier's stage 7 about 0.3 ns short before the ECO, which its sizing recovers.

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
