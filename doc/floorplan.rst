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

The tree is planned from the outline. The die is a 5:1 strip, 2.66 mm by 0.53 mm, and ``clk``
enters at the middle of its west edge, so the farthest register lies about 2.6 mm from the pin.
A delay balanced by construction needs every register to see the same buffers over the same
length of wire, and the trunk gives that for the long axis:

- ``sg13g2_buf_16`` at the pin, a repeater at 660 um and a buffer at the die centre, all on
  the pin's height (266 um), which runs along the band between the SRAM rows.
- From the centre, an H-tree along the axis: two nodes at 660 um either side, four at 330 um
  from those and eight column nodes at 165 um from those, each column 330 um wide. Every path
  from the pin to a column node passes six ``sg13g2_buf_16`` over 2,475 um of wire.
- The trunk nets run at twice the width and twice the spacing of a signal wire (rule
  ``clock_trunk``), which halves their resistance and their coupling. No repeater stands more
  than 700 um from the next, about 100 fF of wire, which ``sg13g2_buf_16`` drives with a slew
  of 0.15 ns at the slow corner.

Below each column node the registers are split at their median height, and each half gets a
tap (``sg13g2_buf_8``) at its centroid. The tree builder then hangs its own leaf trees below
the taps and below every clock gate: ``sg13g2_buf_4`` for root, tree and leaf, clusters of
eight sinks within 60 um (about 24 fF of pins and 15 to 20 fF of wire) and a buffer at most
every 200 um. The kit's fanout limit of 8 binds clock nets too, and a tree root that the builder
left with sixteen loads is split into two groups of eight. The builder would otherwise pick
``sg13g2_buf_16`` everywhere, because it derates every buffer's load limit a hundredfold when it
chooses (r13).

The clock gates decide the balance. Every register sees exactly one cell between the tap's tree
and its own leaves: its clock gate, or for the free-running registers of a tap one
``sg13g2_buf_4`` that stands in for it. A gate's own tree is deeper the more registers it has
(at the slow corner about 0.3 ns for eight, 0.5 ns for 32 and 0.9 ns for 96), so the gate
hangs higher up the more registers it drives:

==========================  ==========================================================
registers behind the gate   clock taken from
==========================  ==========================================================
up to 16                    the tap's tree, like a leaf
17 to 60                    a feed beside the tap (``sg13g2_buf_8``, up to eight gates)
61 to 90                    the column node, as far as its fanout of eight allows
more than 90                the node above the column (three gates, whose registers
                            span more than a column)
==========================  ==========================================================

The free-running group of a tap hangs where a gate of its size would. Each gate is moved to the
centroid of its registers before the tree is built, so its tree starts among them. The SRAMs'
clock pins hang on the tap's tree without the extra cell, since their read path gains from the
earlier clock. Nothing is delayed to balance a group, and the stage adds no repeater chains:
the builder's estimate on r17 put the groups' mean arrivals between 1.99 and 2.44 ns at the
slow corner with derates, against 3.80 to 4.67 ns before the balance of r15.

After the stage's setup repair, a gate whose registers end paths with less than 0.2 ns, and
start paths with slack to spare, gets buffers in front of its clock pin (useful skew), but never
so many that its own outgoing paths keep less than 100 ps. None qualified on r17 or r18, since
the setup repair just before it aims at 0.3 ns on these estimates, and the ECO stage does the
same on the routed wires (below). The ECO stage also splits or upsizes the drivers of clock pins that still
see more than 140 ps at the typical corner on the routed wires, with ``sg13g2_buf_8`` as the
largest buffer. It no longer delays port registers, and only reports those more than 0.35 ns
from their mean.

The table compares the trees of release 1.0 (r12), release 1.1 (r15) and release 1.2 (r18),
from sign-off's per-instance power on the workload at the typical corner
(``scripts/power_table.tcl``), the views check and the corner figures (``make corner-figures``,
on sign-off's SPEF).

====================================================  ======================  ========================  ========================
figure                                                r12                     r15                       r18
====================================================  ======================  ========================  ========================
clock-tree buffers                                    973 ``sg13g2_buf_16``   1,194 ``sg13g2_buf_4``,   909 ``sg13g2_buf_4``, 32
                                                                              38 ``sg13g2_buf_2``       ``sg13g2_buf_8``, 17
                                                                                                        ``sg13g2_buf_16``
levels below a clock port or gate                     0 to 16                 0 to 23                   0 to 11
power of the clock-tree buffers                       24.22 mW                9.75 mW                   8.51 mW
mean ``clk`` insertion at the registers, slow corner  1.94 ns                 4.40 ns                   1.94 ns
the same, typical and fast corners                    not recorded            2.68 and 1.72 ns          1.24 and 0.83 ns
clock-pin slew, slow / typical / fast                 not recorded            154 / 95 / 61 ps          222 / 135 / 84 ps
trunk slew, slow / typical / fast                     no trunk                no trunk                  162 / 115 / 88 ps
port-register skew (sign-off)                         0.211 ns                0.239 ns                  0.164 ns
clock-pin padding buffers                             0                       12                        0
block power on the workload                           62.57 mW                46.06 mW                  44.65 mW
====================================================  ======================  ========================  ========================

The insertion is measured as the hand-off views measure it, without derates and with an ideal
clock pin. The clock-figures check, which takes the port's driving cell off instead, reads
1.97 ns on r18, holds the mean to 2.5 ns at the slow corner and fails on r15's database at
4.45 ns. Shorter clock paths also leave less for 5% OCV to act on. Sign-off's clock checks pass
at every corner, with clock-pin slew at the typical corner at most 135 ps against 150. Slew is
higher than on r15 because a few leaf clusters behind the snapshot gate are spread along the
SRAM edge, and the buffers in the ECO's useful skew (below) drive one gate each. The layout
picture in the run records draws the trunk in white and the taps, feeds and free-register
buffers in cyan (``make trunk-picture``).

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
140 ps of slew at the typical corner, and repairs every driver that is above 85% of a slew or
capacitance limit. A clock driver is upsized only when its slow sinks lie within 100 um, and
otherwise its net is split, since a long wire stays slow behind any driver. A clock gate whose
registers end paths with less than 0.1 ns on the routed wires, and whose own paths can give it,
gets buffers in front of its clock pin, one for about 130 ps (useful skew, six gates of one
buffer each on r18). On the first r18 layout the carrier's stage-7 registers, which end the
loop's longest path, were clocked 0.23 ns before its stage-6 ones at the slow corner with
derates, and without the skew four rounds of sizing ended at -0.041 ns. It then sizes cells on
the worst setup paths in rounds. The resizer's own sizing and pin swaps go first, and a
cell-by-cell sizing that keeps hold above its margin in both modes and at every corner follows.
Each round routes again only the nets whose pins changed and keeps every other wire, then
extracts and reads the new wires. The first round aims at 0.15 ns, and each later one at
0.05 ns on the last one's wires, until setup is met by 10 ps after routing or four rounds have
run. The nets of resized and moved cells come back from the router slower than the sizing
assumed, because they are routed from scratch around wires that stay. The first round lost
0.149 ns that way on r17's routed database and 0.264 ns on r18's before the useful skew, and
each later round, with a tenth of the changes, still lost 30 to 120 ps. On r18 with the skew,
the two rounds lost 0.143 ns and 32 ps and left +0.036 ns. Routing the whole design again had
cost 70 ps of slack on r12, 0.34 ns on r14 and 0.13 ns on r15. The stage stops if any
slew, capacitance or fanout limit is still broken on the extracted wires after routing. Like
sign-off, it leaves antenna diodes out of a net's fanout.

The router could not keep its own wires at first, because extraction rewrites every wire of
the session into an ordered form. That form drops the router's min-area patches, and the router
misreads an extended end in it as a diagonal wire (DRT-1010), at the off-grid SRAM pins and
the ports. The ECO therefore copies the unchanged nets' wires back from the last routed
database before it routes.

From the clock tree on, the flow times the function and shift modes at sign-off's three corners
in one session, one OpenSTA scene for each pair, and each mode reads the same SDC as in sign-off.
The scan controls are then held at 0 in function mode, so repair sees only true paths, and the
shift paths get their hold repair in the shift mode. Placement still leaves the controls free,
because repair skips a net that holds a constant, and the scan enable must be buffered there.
Port budgets count from a register chosen by the mean clock arrival, so the SDCs are read again
after the tree is built, once there are wires to time it with, and after the ECO adds clock
buffers or reads new extracted wires. On r15's signed-off layout the flow's worst setup and
hold slack agree with sign-off's within 1.3 ps in every mode and corner. The rest comes from the
reference register, which sign-off picks for each corner alone and the flow for the three
corners together.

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

Revision 2
----------

Revision 2 (level ``crx_rev2``) is laid out by the base's own scripts and settings at the
frozen outline, so everything above holds for it: the die, the SRAM rows, the pins, the grid,
the clock trunk and the 38 spare groups. Its scan chains hold 3,019 flops (seven ``clk`` chains
of 414 to 423 and the ``pclk`` chain of 87). It has about 1,000 cells more than revision 1, most
of them in the marker correlator, which raises the starting utilization in the same die from
52.92% to 53.96% (r30).

Revision 3
----------

Revision 3 (level ``crx_rev3``) is laid out the same way. Its scan chains hold the same 3,019
flops in the same chain lengths. Its write address and data registers have no reset, so each
holds its flop's ``RESET_B`` on a tie cell, as the APB bridge's holding registers do. Synthesis
gave 304 cells fewer than revision 2, and the starting utilization is 53.83% (r32).

Compact layout
--------------

The compact layout (level ``crx_compact``) is a second layout of revision 1's function, for a
chip that has less room than the base's slot. It keeps the base's plan at a smaller scale: the
same SRAM rows, pin edges and orders, grid, clock trunk and spare grid, all derived again from
its own outline by the same scripts. Only the floorplan and placement stages have scripts of
their own (``flow/compact/``), and the base's scripts and settings stay as release 1.2 has them.

The die is 85% of the base's. At 1,204,300 um2 a 5:1 die would be 2,454.0 x 490.8 um. We take
the largest 5:1 die below that whose edges lie on both the 0.48 um and the 0.42 um track
pitches, so its height is a multiple of 3.36 um. The core is the die less the base's pin margins
(10.08 um at the west, 11.34 um at the south), rounded down to whole rows and sites.

====================================  =====================================  ====================
figure                                compact                                base
====================================  =====================================  ====================
die                                   2,452.80 x 490.56 um, 1,203,246 um2    2,661.60 x 532.32 um
share of the base's die               84.93%                                 100%
core                                  2,432.64 x 468.72 um, 124 rows,        2,641.44 x 510.30 um
                                      5,068 sites
margins east and north                10.08 and 10.50 um                     10.08 and 10.68 um
band between the SRAM rows            211.16 um high                         252.74 um high
starting utilization                  62.7% (386,854 um2 of cells and        53.0%
                                      328,061 um2 of SRAMs)
====================================  =====================================  ====================

The die area is a goal of the compact's sign-off (at most 1,275,140 um2, 90% of the base's),
and the floorplan check holds the outline to the settings and the starting utilization to
62.7% within 2 points.

Regions
~~~~~~~

The SRAM rows cut the core into three regions for standard cells: the band between the rows,
the east region beyond the north row, and the strip east of the south row. The shorter die
takes its room out of the east and the band alike. On r18 the interpolator bank, sample input
and symbol output fill the east and the strip, and the timing, carrier and marker loops sit in
the band beside the bridge, register file and memory pipelines (r21). The trial placement at
this outline kept that split without help, so no logic was moved between regions.

========  ===========  ================  ================  ================
region    room (um2)   placed (r22 t1)   routed (r23)      base routed (r18)
========  ===========  ================  ================  ================
band      254,017      64.4%             69.4%             54.8%
east      418,017      61.3%             64.5%             52.4%
strip     109,937      56.2%             57.8%             45.0%
all       781,971      61.6%             65.2%             52.1%
========  ===========  ================  ================  ================

Room is the region's core area outside the SRAMs and their 10 um halos, and density counts
every standard cell but fill. The floorplan check holds each region to 72%, the latency-free
units (snapshot, trace and tag pipelines, register file and bridge) to at least 85% in the band,
and the interpolator bank and sample registers to at least 95% east of the north row. The
placer was to be told the band placement by an inclusive region, but it counts the SRAM halos as
fixed area inside the region and fails (r22), so the check holds the result instead.

Because the east region lost 209 um of length and the band kept its own, the stage-5 to
stage-6 crossing from the far lanes into the loops became shorter: its longest register pair
spans 1,252 um against 1,345 um on r18 (``scripts/crossing.tcl``).

Pins, grid, clock and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep the base's edges and order. The samples spread over the 1,220 um of the north
edge east of the snapshot row (12.6 um a pin), the symbols over the 844 um of the south edge
east of the trace row (27.2 um), ``act_cmd`` over 80 um at the middle of the east edge, and the
west pins over the band at a pitch of 1.86 um on Metal3.

The grid has the base's straps and pitches, 32 TopMetal1 straps of each net at 75.6 um and
Metal5 over each SRAM, and the sign-off configuration's feed points were generated again from
the compact's grid (``scripts/power_sources.sh --write``).

The clock trunk and H-tree come from the same script on the shorter core: the trunk runs from
the west pin to the core's centre at 1,226 um, and the H-tree ends in eight columns of 304 um
(330 um on the base). The trunk has 63 buffers and 32 taps for 335 sinks, against 64 and 32 for
349 on r18.

The spare groups stand at the base's pitch of 200 um by 32 rows. The shorter core holds three
rows of the grid and twelve columns, and 22 of those points lie clear of the SRAMs, so the
compact carries 22 groups (286 cells) where the base carries 38 (494 cells).

150 MHz speed grade
-------------------

The speed grade (level ``crx_150``) is revision 1's function at a ``clk`` period of 6.666 ns on
revision 1's footprint. Its floorplan and placement run the compact layout's scripts with the
grade's settings (``DERIVATIVE=crx_150`` in ``flow/compact/settings.tcl``): the outline is the
base's die of 2,661.60 x 532.32 um, and the same script that derives the compact's core from its
die gives the base's core, rows, SRAM rows, pins and grid here. The footprint check compares
the grade's abstract with revision 1's, pin for pin and strap for strap.

What changes is where the loops sit. Since r11 the placer has put the timing, carrier and
marker loops in the band beside the register file, because each has more wires to the register
file than to the lanes. At 135 MHz that cost little, but at 6.666 ns the carrier's cycle from
the lane products to the error sum crossed the strip (about 1.5 mm) and ``act_cmd`` left from
the band. The grade places the loops by the data flow instead.

Region budget
~~~~~~~~~~~~~

Moving the carrier and timing loops east takes about 41,700 um2 out of the band. On r18's
finished figures the east region goes from 53.3% to about 60.9% and the band from 57.8% to about
44.1% (logic, clock tree and spares over room, r25). Both stay under the 72% that the
floorplan check allows, so the marker stays in the band with the latency-free logic, where its
paths to the register file are short.

Loop regions
~~~~~~~~~~~~

=========  ===============================  ==================================================
region     box (um)                         contents
=========  ===============================  ==================================================
loops      x 1,780 to 2,100, y 110 to 420   carrier stages 7 and 8 with their configuration
                                            copies, the timing loop and the NCO
command    x 2,300 to 2,420, y 196 to 336   ``act_cmd``, the at-limit flags and their gate
=========  ===============================  ==================================================

The loops region sits at the centre of the lane bank, so the stage 6 to 7 hop from the farthest
lane is about half the bank's length. The command region stands about 230 um short of the
``act_cmd`` pins rather than at them. With it at the pins (r26, t2), the routed layout had
1.29 ns left on ``act_cmd`` out and missed the stage 8 to 9 hop by 0.24 ns, so the registers
moved back along the hop until both had room. The lane products (stage 6), the timing detector's
registered error and the trace registers stay free, beside the lanes and the trace pipeline.

The global placer can't hold these regions. It counts every fixed cell of the die, the SRAMs
and their halos, inside each placement region, so a region clear of the SRAMs still comes out
overfull and the placer diverges (as in r22). The placement script therefore runs a first
global pass, moves each loop's registers and clock gates into its box with their arrangement
from that pass scaled to fit, and holds them there through a second pass, which pulls the logic
between them. The registers are free again for repair and legalization. The floorplan check
holds every loop register within 100 um of its box and at least 75% of the loops' logic (cells
whose loads all belong to the loop) within the same margin. The command stage's adder and
saturation lie along the hop from stage 8 to the pins, so only its registers are held there.

Hops
~~~~

=========================  ============================================================
hop                        budget at 6.666 ns
=========================  ============================================================
stage 6 to 7               the lane products to the error sum and shifts, one cycle
stage 8 to 9               the integrator and proportional term to the command sum (a
                           28-bit add and 16-bit saturation) at the pins, one cycle
flags to stage 8           ``at_high`` and ``at_low`` back to the integrator's clock-gate
                           enable, one cycle
``act_cmd`` out            2.446 ns from the mean clock arrival to the pins (4.0 ns port
                           budget, 0.22 ns uncertainty)
=========================  ============================================================

The run records give each hop's slack and length at placement.
