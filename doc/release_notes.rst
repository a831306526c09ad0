Dryas-CRX release notes
=======================

Every release of Dryas-CRX is one flat hard macro of the receive channel's DSP in IHP SG13G2,
and each signed-off release stays buildable from its commit. Release 1.2 is the frozen base,
release 1.3 changes it in metal alone, release 1.4 puts revision 1's function into a smaller
die, release 1.5 adds a 150 MHz speed grade that is not yet signed off, release 1.6 repairs
three faults of revision 1 in a new layout at the frozen outline, release 1.7 repairs one
more of revision 2 in another, and release 1.8 repairs the antennas of the base and revision 1
in metal. Nothing is pending
at any signed-off level. The open items of each release are the figures
that are thin, the checks that were not run and the weaknesses found.

Release 1.8, antenna repair
---------------------------

Release 1.8 routes again, in metal alone, seven nets into SRAM inputs of the base and of metal
revision 1 whose cumulative antenna ratio on Metal3 exceeded the kit's limit of 200 once the
metal that an input carries inside the SRAM is counted: ``A_ADDR[4]``, ``[7]``, ``[6]`` and
``[1]`` of the trace SRAM (244.3, 221.5, 220.6 and 210.8 in the strict check), ``A_DIN[32]`` and
``A_ADDR[7]`` of ``u_snap_hi`` and ``A_DIN[21]`` of ``u_snap_lo`` (206.6, below 200 and 201.4).
Sign-off's antenna check and the router's ``check_antennas`` read the SRAMs' LEF abstracts, so
they pass these nets. The project's strict check (verification, project checks) reads the GDS
with the SRAMs' gates and metal, and it now runs among every level's own checks.

``make gds`` still rebuilds release 1.2's layout, which ``make base-digest`` holds. ``make
antenna`` (``eco/antenna_stage.tcl``) reads that finished database, routes every SRAM input
whose estimated ratio exceeds 180 again with every other net held, and writes the base's
signed-off database, netlist and GDS into ``build/crx/antenna``. Revision 1's finish stage
runs the same repair after its ECO. The repair changes wires on Metal2 and Metal3 alone: the
repaired base matches release 1.2's digest in every section but the wires, the other 36,014
nets keep r18's wires entry for entry (``make antenna-kept``), and revision 1 keeps its other
36,037 nets as its ECO left them and passes its frozen check against release 1.2. The nets
routed again lie inside the block, and the outline, pins and straps are unchanged.

=====================================  ===============================  ===============================
figure (run r34)                       ``crx``                          ``crx_eco1``
=====================================  ===============================  ===============================
sign-off                               ``SIGNOFF PASS``, 30 checks      ``SIGNOFF PASS``, 32 checks
strict antenna check                   no gate at its limit             no gate at its limit
worst SRAM input, estimated            174.4 on Metal4                  174.4 on Metal4
setup, slow corner                     +0.036 ns                        +0.036 ns
hold, fast corner                      +0.030 ns                        +0.030 ns
power on the workload                  44.65 mW                         44.66 mW
=====================================  ===============================  ===============================

The release run r35 was made from commit 441fb3a in a fresh clone. It rebuilt all five levels,
held release 1.2's base, the compact layout and revision 3 to their digests, rebuilt the
repaired base and revision 1 wire for wire as r34 left them, and gave ``SIGNOFF PASS`` for
``crx``, ``crx_eco1``, ``crx_rev3`` and ``crx_compact`` and ``SIGNOFF OPEN`` as listed for
``crx_150``, with every level's own checks passing or listed (run record r35).

Release 1.2's finished base fails the strict check with six gates over 220 and six more between
200 and 220 (``make antenna-strict-fault``). Revision 3 passes it with two gates at 203.4, the
compact layout with two at 214.2 and the grade with four at up to 207.2, which the check lets
stand (up to 10% over the limit).

Open items of release 1.8:

- The strict check lets a ratio stand up to 10% over its limit: revision 3 keeps two gates of
  ``u_snap_lo`` at 203.4, the compact layout two of ``u_tag_fifo`` at 214.2 and the grade four
  of the trace SRAM and ``u_snap_lo`` at up to 207.2, which are not repaired.
- The repair's estimate reads ``check_antennas``' cumulative ratios and adds the macro's own
  metal, and on the base it lay 1.2 to 1.3 below the strict deck; the stage repairs from 180 to
  leave room for that. Gates of standard cells rest on ``check_antennas`` and the router's
  diodes, which the strict check confirmed on every level it ran on.
- The strict check runs over the whole GDS in the project's own checks, not in sign-off or CI.

Release 1.7, revision 3
-----------------------

Release 1.7 adds the level ``crx_rev3``, revision 3: revision 2's function with the write
address and data registers of the snapshot and trace SRAMs left without reset, laid out again by
the base's stages at the frozen outline. ``make rev3`` builds it into its own folder from
revision 2's patched copy with ``eco/rev3.patch`` applied. Its ``ID`` reads ``0x43525834``, and
its sign-off configuration includes revision 1's limits unchanged. Run r32 passed every
sign-off check but the record, which had no row for the new level, and all eight of the
project's own checks. The release run r33 was made from commit c9ad153 in a fresh clone. It
rebuilt all five levels, held the base, the compact layout and revision 3 to their digests, and
gave ``SIGNOFF PASS`` for ``crx_rev3`` with its own checks passing and for ``crx``, and
``SIGNOFF OPEN`` as listed for ``crx_150``. Revision 1's sign-off, run by hand in the same
clone, passed with its own checks. The base's own checks passed. The run was stopped after 256 minutes, before the compact
layout's sign-off and the own checks of the compact layout and the grade (run record r33).

===================================  =========================================================
change                               what changes at the ports
===================================  =========================================================
the SRAMs' write address and data    after a ``clk`` reset in a running capture or trace,
registers have no reset              every entry written before it reads back unchanged,
                                     whatever the skew of the reset tree
the model writes snapshot and trace  nothing; the model is bit-exact with the RTL at a
entries at the RTL's edges           ``clk`` reset in a running capture or trace, at its
                                     last edges and after a ``decim`` change
===================================  =========================================================

Revision 2 left these registers on the reset of their write enable, so a ``clk`` edge inside
the reset tree's skew could write zeros into entry 0. The reset-skew bench's new cases
``running_trace`` and ``running_snapshot`` show it on revision 2 and pass on revision 3. The
model change came with two cases, ``trace_edges`` and ``snapshot_edges``, in revision 2's patch.
A metal change was not tried, because the 176 registers' reset pins would each need a new tie.
The figures, from r32:

=====================================  ================================================
figure                                 r32
=====================================  ================================================
setup, slow corner                     +0.026 ns (typical +1.355, fast +2.019)
hold, fast corner                      +0.035 ns
loop-filter update                     +0.187 ns
carrier latency, RTL and netlist       10 and 10 cycles, four symbols per cycle
power on the workload                  45.38 mW, 8.84 mW of it in 986 clock buffers
clock-pin slew, port-register skew     122.3 ps at the typical corner, 0.269 ns
static IR drop                         0.082% (0.99 mV)
coverage, mutants                      100% and 99.6%, 96.7% and 85%
views check                            within 1.4 ps of flat timing at every port group
                                       and corner
=====================================  ================================================

.. image:: ../runs/crx_rev3.png
   :alt: revision 3

``make signoff`` builds revision 3 in place of revision 2. Revision 2's layout, digest, sign-off
configuration and checks stay in the tree outside ``make signoff`` and CI, and run at commit
e80631f.

Open items of release 1.7:

- The setup margin at the slow corner is +0.026 ns, on the timing loop's integrator, against
  revision 2's +0.096 ns. The ECO stage reached +0.072 ns and lost 46 ps when it routed again.
- A read that the ``clk`` side serves at the very edge at which the reset reaches the register
  file can load the holding registers from a register file in mid-reset, and it ends without
  ``apb_pslverr`` if its acknowledge still reaches the ``pclk`` side.
- The reset-skew bench forces one order of the reset tree in zero-delay RTL. The other two
  orders of revision 2's fault have no case of their own.
- The reads of ``snapshot_edges`` are placed on exact ``clk`` edges from the testbench's clock
  periods and phase, so the case must open its run.
- With the timing loop unlocked, revisions 2 and 3 find fewer markers than revision 1 (23
  against 29 in ``loop_limits``), and the tie rule of the two polarities is tested only by the
  model's self-test.
- The mutants and coverage of revision 3 run in sign-off but not in CI.

Release 1.6, revision 2
-----------------------

Release 1.6 adds the level ``crx_rev2``, revision 2: revision 1's function with three faults
repaired, laid out again by the base's stages at the frozen outline. ``make rev2`` builds it
into its own folder from revision 1's patched copy with ``eco/rev2.patch`` applied to its RTL,
model, bench and cases. Its ``ID`` reads ``0x43525833``. Its sign-off configuration includes
revision 1's limits unchanged. Run r30 gave ``SIGNOFF PASS`` with 30 checks and nothing pending,
and all eight of the project's own checks passed. The release run r31 was made from commit
e80631f in a fresh clone in 186 minutes. It rebuilt all five levels, held the base, the compact
layout and revision 2 to their digests, and gave ``SIGNOFF PASS`` for ``crx``, ``crx_eco1``,
``crx_compact`` and ``crx_rev2`` with every level's own checks passing. ``crx_150`` stays
``SIGNOFF OPEN`` with its listed items.

========================================  =====================================================
repair                                    what changes at the ports
========================================  =====================================================
the correlator tests the symbols as the   a marker with a repeat or a drop inside it is
decoder keeps them after ``sym_slip``     reported at its last symbol, with its tag counting
                                          that symbol
every term of the APB bridge's            a served read or pop keeps its value and a served
holding-register enables holds or falls   request its address across a reset, whatever the
as its reset asserts                      skew of the reset tree
order-3 interpolants in exact rounding    ``4y`` rounded half up at ``INTERP_ORDER`` = 3 (no
                                          layout carries order 3)
========================================  =====================================================

The spare cells of revision 1 could not carry the correlator's 63 erasure flags and the shift
multiplexers of its history, so revision 2 is a new layout. It has 28,982 cells against revision
1's 28,023 and starts at 53.96% utilization in the frozen die. Its figures, from r30:

=====================================  ================================================
figure                                 r30
=====================================  ================================================
setup, slow corner                     +0.096 ns (typical +1.416, fast +2.079)
hold, fast corner                      +0.034 ns
loop-filter update                     +0.419 ns
carrier latency, RTL and netlist       10 and 10 cycles, four symbols per cycle
power on the workload                  45.22 mW, 8.81 mW of it in 983 clock buffers
clock-pin slew, port-register skew     121.3 ps at the typical corner, 0.242 ns
static IR drop                         0.085% (1.02 mV)
coverage, mutants                      100% and 99.6%, 96.7% and 85%
=====================================  ================================================

.. image:: ../runs/crx_rev2.png
   :alt: revision 2

Open items of release 1.6:

- The timing models differ from flat timing at the slow corner by up to 5.4 ps (setup) and
  5.8 ps (hold) at ``smp_i[44]`` and ``smp_q[42]``, against the views check's tolerance of 5 ps
  (r30). Their pin nets and that of ``smp_i[43]`` carry 43 to 49 fF to the first repeater,
  which the model puts at the pin. The model's hold is optimistic there by up to 5.8 ps. A
  repeater placed at each such pin, as an ECO on the routed database, should close it. It was
  not tried, because the rebuild of every level had already started from r30's layout.
- A ``clk`` reset during a running capture or trace can overwrite a snapshot or trace entry that
  is already written, when the reset tree reaches the SRAM's write address or data registers
  before its write enable. A ``clk`` edge inside that skew writes zeros into entry 0 or into the
  pending entry's place, or the pending entry's data into entry 0. It is repaired in revision 3
  (release 1.7), not in this release.
- This release's model writes a snapshot or trace entry when its stage loads and applies a new
  ``decim`` at once, so it is not bit-exact with the RTL after a ``clk`` reset in a running
  capture or trace, in the last two edges of one, or after a ``decim`` written while the trace
  is armed. Release 1.7's model is, and the cases of this release avoid those places.
- A read that the ``clk`` side serves at the very edge at which the reset reaches the register
  file can load the holding registers from a register file in mid-reset, and it ends without
  ``apb_pslverr`` if its acknowledge still reaches the ``pclk`` side.
- With the timing loop unlocked, the slip flags no longer describe the symbols, and revision 2
  finds fewer markers there than revision 1 (23 against 29 in ``loop_limits``).
- The tie rule of the two polarities is tested only by the model's self-test.
- Revision 2's mutants and coverage run in sign-off but not in CI.
- The interface specification's note on short ``rst_n`` pulses gives about three ``pclk``
  cycles as the width below which a transfer can start before the flag arrives. A transfer can
  start in that window after a pulse of any width, and the width below which the ``clk`` side
  then carries it out is not settled by any run of the project, so the note was left as it is.

Release 1.5, 150 MHz speed grade
--------------------------------

Release 1.5 adds the level ``crx_150``, revision 1's function at a ``clk`` period of 6.666 ns on
revision 1's footprint (die 2,661.60 x 532.32 um, the same pins and TopMetal1 supply straps),
with a power goal of 55.5 mW on the workload. ``make grade`` builds it into its own folder from
revision 1's patched copy with ``grade/crx_150.patch`` applied to the RTL, through the compact
layout's stages with the grade's settings. The grade is not signed off: it misses setup at the
slow corner, port skew and clock-pin slew, listed in ``signoff/pending``, and its floorplan
check's loop regions, listed in ``scripts/open_checks``, each with its figure and cause. The
three 135 MHz levels sign off as before, with their layouts held to the digests of r18 and r24.

The release run r29 was made from commit 32f4eae in a fresh clone in 118 minutes, two lanes of
pinned threads side by side. It gave ``SIGNOFF PASS`` for ``crx`` (29 checks), ``crx_eco1`` (31)
and ``crx_compact`` (29), each with its own checks passing, and ``SIGNOFF OPEN`` for
``crx_150`` (27 passed, slack and clocks open). The grade's first sign-off in that run stopped
on a pending row for the project's own floorplan check, which sign-off does not know. Commit
36e498e moved the row to ``scripts/open_checks``, and the grade's sign-off and checks were run
again in the same clone (r29 run record).

The grade's RTL changes only the carrier's loop-filter margins, into carry-save form, proven
equivalent to revision 1's next-state function (r27). Its floorplan places the carrier's stages
7 and 8 and the timing loop at the centre of the lane bank and the command stage on the hop to
the ``act_cmd`` pins (floorplan and clocking, 150 MHz speed grade). Four layouts were tried
(r25, r26, r28). The best finished at -0.307 ns, and the one that the release run rebuilds at
-1.225 ns.

.. image:: ../runs/crx_150.png
   :alt: 150 MHz grade

The picture shows the grade's finished layout. The long Metal5 wires over the band join the
loops at the centre of the lane bank to the register file, the memory pipelines and the
interpolator lanes that moved west.

Open items of release 1.5:

- A ``clk`` reset during a running capture or trace can overwrite a snapshot or trace entry that
  is already written, when the reset tree reaches the SRAM's write address or data registers
  before its write enable. A ``clk`` edge inside that skew writes zeros into entry 0 or into the
  pending entry's place, or the pending entry's data into entry 0. It is repaired in revision 3
  (release 1.7), not in this release.
- Setup at the slow corner: -1.225 ns on the rebuilt layout, -0.307 ns at best (r28). The
  clock tree, built by the base's script, leaves up to 1.0 ns of skew between gated branches
  once the lanes spread into the band, and the ECO stage ends on its last round, not its best.
- Port skew (0.773 ns, the ``act_cmd`` registers) and clock-pin slew (152.9 ps at the typical
  corner, two pins of the timing loop's trace registers).
- The floorplan check's loop regions on the finished layout (73.9% of the loops' logic and 97.4%
  of the command registers within their margins).
- The interpolators' stage 5 in carry-save form stays out, since no proof of it finished (r27).
- Three faults of revision 1's function, repaired in revision 2 (release 1.6), which the grade
  keeps:

  - A timing slip inside an attached sync marker moves the marker by a symbol or hides it,
    because the correlator tests the decisions as they leave the block, with a repeated symbol
    in and a dropped one missing. Of the 16 markers of revision 2's ``marker_slip`` case, each
    with a slip inside, revision 1's model misses four and tags four a symbol off. At 10 ppm the
    timing loop slips about once in 100,000 symbols, so about one marker in 1,600 holds a slip.
  - A ``rst_n`` assertion during a read's completion can reload the APB bridge's response
    holding registers from a register file in mid-reset, for the skew of the reset tree,
    because the reset raises ``~acknowledge`` while it lowers the other terms of their load
    enable. The read then returns a value that the register never held, and a served
    ``TAG_DATA0`` pop can lose its tag. A ``presetn`` assertion can reload the request holding
    registers in the same way.
  - At ``INTERP_ORDER`` = 3, about one interpolant in 800 is one step off ``4y`` rounded half
    up, because the constant 21845 stands in for 2^16/3. No layout carries order 3.
- The grade's RTL had no mutant run of its own before sign-off; sign-off's mutant check passed on
  it (96.7% and 85%).

Release 1.4, compact layout
---------------------------

Release 1.4 adds a second layout of revision 1's function, the compact layout (level
``crx_compact``), in a die of 2,452.80 x 490.56 um, 84.93% of the base's 1,416,823 um2. It has
the same registers, ports and pin order as revision 1, and its own floorplan and placement
scripts and settings (``flow/compact/``). Every other stage uses the base's scripts, which take
their figures from the database. The outline was chosen from a region budget of r18 (r21) and
trial placements at 85% and 90% (r22).

The release run r24 was made from commit 3cd2d0e in a fresh clone with an empty build folder,
with ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt the base and held it to the committed
digest of r18's layout, built revision 1 and the compact layout, and signed off all three
levels. Each level's verdict stands apart:

.. list-table::
   :header-rows: 1
   :widths: 16 28 22 34

   * - level
     - layout
     - sign-off in r24
     - own checks in r24
   * - ``crx``
     - release 1.2, the base
     - ``SIGNOFF PASS``, 29 checks
     - 7 of 7, and the base digest
   * - ``crx_eco1``
     - release 1.3, metal revision 1
     - ``SIGNOFF PASS``, 31 checks
     - 8 of 8, ``eco1-kept``, ``eco1-links``
   * - ``crx_compact``
     - release 1.4, the compact layout
     - ``SIGNOFF PASS``, 29 checks
     - 8 of 8, with the floorplan check in compact mode

``make views`` passes on revision 1 and ``make views-compact`` on the compact layout, at every
port group and corner. The run is recorded in the r24 run record and in ``runs/signoff.csv``.
Two layouts are handed off, revision 1 and the compact layout, and a chip uses one of them.

.. image:: ../runs/crx_compact.png
   :alt: compact layout

The picture shows the compact layout with its clock trunk (white) and taps (cyan).

The compact layout's targets, from its sign-off in r24, are given below beside release 1.3's
from r20. Every target of 1.3 holds for it at the same corners, OCV and uncertainty. Its own
outline replaces the 53% start, and its die area is a goal of its own limits.

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - target
     - specification
     - compact layout (r24)
     - release 1.3 (r20)
   * - clock ``clk``, setup
     - 135 MHz at the slow corner, 5% OCV, 220 ps uncertainty
     - met, WNS +0.048 ns (typical +1.437, fast +2.079)
     - met, WNS +0.036 ns
   * - hold
     - met at every corner and mode, 50 ps uncertainty
     - met, +0.0073 ns worst, at the fast corner in both modes (open items below)
     - met, +0.030 ns
   * - power
     - at most 50.0 mW on the workload
     - 43.82 mW, 8.36 mW of it in 924 clock buffers
     - 44.66 mW, 8.52 mW in 958
   * - loop-filter update
     - one cycle
     - +0.516 ns register to register into the carrier integrator (``loop_filter_slack``)
     - +0.299 ns
   * - latency, throughput
     - at most 10 cycles, four symbols per cycle
     - 10 on the RTL and the netlist, 4.0 symbols per cycle
     - the same
   * - outline
     - 5:1, at most 1,275,140 um2 (90% of the base), aimed at 85%
     - 2,452.80 x 490.56 um, 1,203,246 um2 (84.93%), 5.000:1
     - 2,661.60 x 532.32 um
   * - pins
     - the base's edges and order
     - as the base, on shorter edges (floorplan check)
     - as specified
   * - static IR drop
     - 3% per rail
     - 0.095% (1.14 mV)
     - 0.095% (1.14 mV)
   * - clock slew, port skew
     - 150 ps at the typical corner, port registers at most 0.5 ns from the mean
     - 100.3 ps worst, 0.079 ns
     - 135.2 ps, 0.163 ns
   * - ``clk`` insertion
     - mean at most 2.5 ns at the slow corner
     - 1.88 ns (1.60 to 2.34 ns), typical 1.19, fast 0.80 (views check)
     - 1.94 ns
   * - clock-tree power
     - at most release 1.2's 8.51 mW
     - 8.36 mW
     - 8.52 mW
   * - DRC, LVS
     - clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
   * - coverage, mutants
     - 90% of lines and branches, 85% and 70% of mutants
     - 100% and 99.6%, 96.7% and 85% (patched bench, the same four survivors)
     - 100% and 99.6%, 96.7% and 85%
   * - scan
     - full scan with clock gating
     - 2,935 flops in 8 chains (411 to 86), shift checked through every chain, 22 spare flops off
       the chains
     - 2,935 flops in 8 chains
   * - regions (release 1.4)
     - each region at most 72%, latency-free units at least 85% in the band, lanes at least 95%
       east
     - band 69.4%, east 64.5%, strip 57.8%; 90.2% in the band, 98.2% east (floorplan check)
     - band 54.8%, east 52.4%, strip 45.0% (r18)

The compact layout's area figures against release 1.3's:

======================================================  ===========================  ===========================
figure                                                  compact layout (r24)         release 1.3 (r20)
======================================================  ===========================  ===========================
die                                                     1,203,246 um2                1,416,823 um2
core                                                    2,432.64 x 468.72 um,        2,641.44 x 510.30 um,
                                                        1,140,227 um2                1,347,927 um2
starting utilization                                    62.7%                        52.9%
routed cell area                                        509,554 um2                  515,732 um2
utilization after routing                               73.5%                        62.6%
repair and hold buffers                                 5,401, 4.34 mW               5,921, 4.78 mW
routed wire length                                      1.548 m                      1.661 m
spare groups                                            22 (286 cells)               38 (494 cells)
power by class: scan flops, logic, clock tree, buffers  19.16, 11.61, 8.36, 4.34 mW  19.31, 11.71, 8.52, 4.78 mW
======================================================  ===========================  ===========================

Sign-off's power figure leaves the four SRAMs out, because the kit's SRAM Liberty gives zero
internal power. Their access power is estimated at 0.12 mW on the workload (integration notes,
power). Revision 1's power by cell class, from sign-off's per-instance table of r20, is in the
integration notes too.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- A ``clk`` reset during a running capture or trace can overwrite a snapshot or trace entry that
  is already written, when the reset tree reaches the SRAM's write address or data registers
  before its write enable. A ``clk`` edge inside that skew writes zeros into entry 0 or into the
  pending entry's place, or the pending entry's data into entry 0. It is repaired in revision 3
  (release 1.7), not in this release.
- Three faults, repaired in revision 2 (release 1.6) and not in this release:

  - A timing slip inside an attached sync marker moves the marker by a symbol or hides it,
    because the correlator tests the decisions as they leave the block, with a repeated symbol
    in and a dropped one missing. Of the 16 markers of revision 2's ``marker_slip`` case, each
    with a slip inside, revision 1's model misses four and tags four a symbol off. At 10 ppm the
    timing loop slips about once in 100,000 symbols, so about one marker in 1,600 holds a slip.
  - A ``rst_n`` assertion during a read's completion can reload the APB bridge's response
    holding registers from a register file in mid-reset, for the skew of the reset tree,
    because the reset raises ``~acknowledge`` while it lowers the other terms of their load
    enable. The read then returns a value that the register never held, and a served
    ``TAG_DATA0`` pop can lose its tag. A ``presetn`` assertion can reload the request holding
    registers in the same way.
  - At ``INTERP_ORDER`` = 3, about one interpolant in 800 is one step off ``4y`` rounded half
    up, because the constant 21845 stands in for 2^16/3. No layout carries order 3.
- Hold at the fast corner is met by 7.3 ps (r18 and release 1.3: 30 ps), on a scan link inside
  lane 0's middle interpolator whose capture gate took two of the ECO stage's useful-skew
  buffers. The ECO stage is the base's, whose hold margin of 30 ps held before its routing pass
  (+17 ps after its repair), and it was not changed for one layout (r23).
- The plan kept the carrier path east of the north SRAM row. r18 already places the timing,
  carrier and marker loops in the band, and the compact layout does the same (80% to 92% of
  their logic), so the stage-5 to stage-6 crossing runs from the lanes into the band in both.
  Its longest register pair is 1,252 um against r18's 1,345 um (r21, r23).
- The band is the densest region, at 69.4% after routing against the check's bound of 72%.
- The latency-free units are in the band because the placer puts them there, not by a
  constraint. An inclusive placement region made the placer diverge (r22, t3), and the floorplan
  check holds the result instead.
- The spare grid at the base's pitch gives 22 groups, since the shorter core holds three grid
  rows where the base held four.
- The digest of the base does not cover its tracks, GCell grid, regions and properties, and it
  names chunks by index, so one line added early in a section marks every later chunk.

Release 1.3, metal revision 1
-----------------------------

Release 1.3 (metal revision 1) is release 1.2's layout with two functions added in metal alone.
``CAR_LIMITS`` (0x00C) holds a sticky flag for each end of the actuator command's range, set in
every cycle in which the carrier loop clamps the command and cleared by its own read, so
software that polls every few milliseconds sees an excursion shorter than a poll. ``ID`` reads
0x43525832, so software can tell the revisions apart. The ECO (``eco/metal1.tcl``) joins 23 of
the layout's 342 spare cells, two of them flops stitched into a ``clk`` scan chain, routes only
the 50 nets whose pins changed around every other wire, and keeps all cells, places, pins, the
clock tree and TopMetal1 as release 1.2 has them. The RTL, model, bench and cases of revision 1
are a patch (``eco/rev1.patch``) that make applies to a copy, since release 1.2's sources are
frozen.

The release run r20 was made from commit 9aec5ba in a fresh clone with an empty build folder
with ``make signoff SIGNOFF_FLAGS=--record``, which builds and signs off both the base and
revision 1, then ``make views`` and the integration tables. It ends ``SIGNOFF PASS`` for ``crx``
(29 checks) and for ``crx_eco1`` (31 checks, the frozen check and the goals of zero changed cells
among them), with nothing pending. The project's own checks pass on both (seven on the base,
eight on revision 1), and so does the views check of revision 1 at every port group and corner.
It is recorded in the r20 run record, and r24 signed it off again with the same figures. A chip
tree balanced for 1.2 holds for 1.3 (integration notes, clocks).

The 1.3 figures below come from the release run r20 (revision 1), the 1.2 figures from r18 and
the 1.1 figures from r15. Release 1.0's are in the r12 run record.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - target
     - specification
     - release 1.3 (r20)
     - release 1.2 (r18)
     - release 1.1 (r15)
   * - clock ``clk``, setup
     - 135 MHz (7.407 ns) at the slow corner, 5% OCV, 220 ps uncertainty
     - met, WNS +0.036 ns (typical +1.380, fast +2.038)
     - met, WNS +0.036 ns (typical +1.390, fast +2.045)
     - met, WNS +0.022 ns (typical +1.295, fast +1.990)
   * - hold
     - met at every corner and mode, 50 ps uncertainty
     - met, +0.030 ns worst, at the fast corner in both modes
     - met, +0.030 ns worst, at the fast corner in both modes
     - met, +0.0007 ns worst, at the fast corner in both modes
   * - clock ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - met, every crossing bounded and listed
     - met, every crossing bounded and listed
     - met, every crossing bounded and listed
   * - power
     - at most 50.0 mW on the workload (release 1.1)
     - 44.66 mW, 8.52 mW of it in 958 clock buffers (SRAMs left out, below)
     - 44.65 mW, 8.51 mW of it in 958 clock buffers
     - 46.06 mW, 9.75 mW of it in 1,232 clock buffers
   * - loop-filter update
     - one cycle
     - +0.299 ns register to register into the carrier integrator (``loop_filter_slack``)
     - +0.325 ns
     - +0.083 ns
   * - carrier path latency
     - at most 10 cycles, equal on RTL and netlist
     - 10 on the RTL (bench ``latency``) and 10 on the final netlist (``netlist_latency``)
     - 10 and 10
     - 10 and 10
   * - throughput
     - four symbols per cycle, no stalls
     - 4.0 symbols per cycle (bench ``workload``)
     - 4.0
     - 4.0
   * - size
     - about 31,000 cells, ``INTERP_ORDER`` 1 to 3
     - 27,834 logic cells and 2,933 registers at order 2, with 494 spare cells of which 23 are
       joined
     - 27,834 logic cells and 2,933 registers at order 2, with 494 spare cells
     - the same as 1.2
   * - outline
     - 5:1 at 53% starting utilization, frozen at RTL freeze
     - die 2,661.60 x 532.32 um (1,416,823 um2, 5.000:1), 52.92% at the start, 62.6% after routing
     - the same
     - 63.7% after routing
   * - pins
     - samples north, symbols south, actuator east, APB, clocks and scan west
     - as specified, unchanged from 1.2 (frozen check)
     - as specified (floorplan check)
     - as specified (floorplan check)
   * - layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - signals on Metal2 to Metal5, new wires on Metal2 to Metal4, TopMetal1 unchanged
     - signals on Metal2 to Metal5, grid on Metal1, Metal5 over the SRAMs and TopMetal1
     - the same as 1.2
   * - static IR drop
     - 3% per rail
     - 0.095% (1.14 mV)
     - 0.095% (1.14 mV)
     - 0.099% (1.19 mV)
   * - clock slew, port skew
     - 150 ps at the typical corner, port registers at most 0.5 ns from the mean
     - 135.2 ps worst, 0.163 ns
     - 135.2 ps worst, 0.164 ns
     - 94.6 ps worst, 0.239 ns
   * - ``clk`` insertion (release 1.2)
     - mean at the registers at most 2.5 ns at the slow corner
     - 1.94 ns (1.69 to 2.35 ns), typical 1.24, fast 0.83 (views check)
     - 1.94 ns (1.69 to 2.35 ns), typical 1.24, fast 0.83 (views check)
     - 4.40 ns (3.48 to 4.91 ns)
   * - clock-tree power (release 1.2)
     - at most r15's 9.75 mW on the workload
     - 8.52 mW in 958 buffers, the tree of 1.2
     - 8.51 mW in 958 buffers, 0 to 11 levels below a port or gate
     - 9.75 mW in 1,232 buffers
   * - flow against sign-off (release 1.2)
     - the ECO's worst setup and hold within 10 ps of sign-off's, each mode and corner
     - 3.0 ps at most (the ECO's extraction against sign-off, both modes, three corners;
       ``make scenes-check``)
     - 4.2 ps at most (ECO against sign-off, both modes, three corners)
     - up to 92 ps apart, one mode
   * - ECO routing (release 1.2)
     - at most 20 ps of slack lost to routing again
     - met: the metal ECO's routing left setup at +0.0362 ns and hold at +0.0301 ns (r18 +0.0361
       and +0.0301)
     - not met: 0.143 ns in the first round and 32 ps in the second, 209 nets routed again (open
       items)
     - 0.13 ns, every net routed again
   * - metal revision (release 1.3)
     - no cell added, removed, resized or moved; wires of unchanged nets kept; TopMetal1, pins,
       clock tree kept
     - 0 cells added, removed, resized or moved; 35,990 nets keep r18's wires entry for entry
       (``eco1-kept``), 54 nets changed (50 routed again, 4 tie nets left without loads)
     - n/a
     - n/a
   * - new scan links (release 1.3)
     - on a ``clk`` chain, shift hold met at the fast corner with no exception
     - chain 0, between flops of the spare's clock tap, shift hold +0.192 ns at the least
       (``eco1-links``)
     - n/a
     - n/a
   * - DRC, LVS
     - clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
   * - coverage, mutants
     - 90% of lines and branches, 85% and 70% of mutants
     - 100% and 99.6%, 96.7% and 85% (patched bench)
     - 100% and 99.6%, 96.7% and 85%
     - 100% and 99.6%, 96.7% and 85%
   * - scan
     - full scan, with clock gating
     - 2,935 flops in 8 chains (chain 0 of 413), shift checked through every chain
       (``scan_shift``), 36 spare flops off the chains
     - 2,933 flops in 8 chains, 38 spare flops off the chains
     - the same as 1.2

Against r18, 27 of the 36 slack figures that sign-off times for revision 1 moved by 5 ps or
less. The other nine are port budgets and the removal check of ``apb_pready_reg``, and moved by
5 to 19 ps. The new wires couple to a few clock nets beside them: the stage-9 gated clock, which
launches ``act_cmd``, and the ``pclk`` tree of the APB bridge, whose mean arrival the APB port
budgets count from. The loop-filter figure lost 27 ps to the ID decode's wire beside the
integrator's adder. The r20 run record traces each change to its nets.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- A ``clk`` reset during a running capture or trace can overwrite a snapshot or trace entry that
  is already written, when the reset tree reaches the SRAM's write address or data registers
  before its write enable. A ``clk`` edge inside that skew writes zeros into entry 0 or into the
  pending entry's place, or the pending entry's data into entry 0. It is repaired in revision 3
  (release 1.7), not in this release.
- Three faults, repaired in revision 2 (release 1.6) and not in this release:

  - A timing slip inside an attached sync marker moves the marker by a symbol or hides it,
    because the correlator tests the decisions as they leave the block, with a repeated symbol
    in and a dropped one missing. Of the 16 markers of revision 2's ``marker_slip`` case, each
    with a slip inside, revision 1's model misses four and tags four a symbol off. At 10 ppm the
    timing loop slips about once in 100,000 symbols, so about one marker in 1,600 holds a slip.
  - A ``rst_n`` assertion during a read's completion can reload the APB bridge's response
    holding registers from a register file in mid-reset, for the skew of the reset tree,
    because the reset raises ``~acknowledge`` while it lowers the other terms of their load
    enable. The read then returns a value that the register never held, and a served
    ``TAG_DATA0`` pop can lose its tag. A ``presetn`` assertion can reload the request holding
    registers in the same way.
  - At ``INTERP_ORDER`` = 3, about one interpolant in 800 is one step off ``4y`` rounded half
    up, because the constant 21845 stands in for 2^16/3. No layout carries order 3.
- Release 1.2's APB bridge, frozen since, serves a transfer that its ``pclk`` half starts in the
  same edge at which a one-cycle ``rst_n`` pulse reaches it, and then ends the transfer with
  ``PSLVERR``. A write or a tag pop issued there takes effect although the response says it
  failed. Revision 1's bench found it while stepping that pulse across a read of
  ``CAR_LIMITS``, and the interface specification now states it (design review, metal
  revision 1).
- Revision 1's new wires couple to two clock nets. ``u_carrier.at_low`` adds 11.2 fF to the
  stage-9 gated clock, which costs ``act_cmd`` 18.5 ps of output setup at the slow corner
  (+0.174 ns left), and ``rev1_limits_clear_n`` adds 2.9 fF to the ``pclk`` root. The
  loop-filter slack lost 27 ps (+0.299 ns left). A first table that ran the flags beside the
  stage-7 logic cost the worst path 7 ps and was dropped (r19).
- Revision 1's mutants and coverage run in sign-off but not in CI, whose 20 minutes they would
  exceed by about 11.

Release 1.2
-----------

Release 1.2 (run r18, commit 2d1c6c6) is revision 1's base. ``make gds`` still rebuilds its
layout bit for bit. Its sign-off (``signoff/crx.toml``) reads that layout with the antenna
repair of release 1.8 (``make antenna``) and passes with its recorded figures.
Its figures stand beside 1.3's in the table of release 1.3, and its record is the r18 run
record.

.. image:: ../runs/crx_layout.png
   :alt: release 1.2 layout

The picture (``make trunk-picture``) draws the clock trunk in white and the taps, feeds and
free-register buffers in cyan over the signal metals.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

These hold for release 1.3 too, since it keeps 1.2's layout.

- Seven nets into SRAM inputs exceed the kit's cumulative antenna limit of 200 on Metal3 once
  the metal inside the SRAM is counted, up to 244.3 on the trace SRAM's ``A_ADDR[4]``. Sign-off
  reads the SRAMs' LEF abstracts and does not see it. It is repaired in metal in release 1.8.
- A ``clk`` reset during a running capture or trace can overwrite a snapshot or trace entry that
  is already written, when the reset tree reaches the SRAM's write address or data registers
  before its write enable. A ``clk`` edge inside that skew writes zeros into entry 0 or into the
  pending entry's place, or the pending entry's data into entry 0. It is repaired in revision 3
  (release 1.7), not in this release.
- Three faults, repaired in revision 2 (release 1.6) and not in this release:

  - A timing slip inside an attached sync marker moves the marker by a symbol or hides it,
    because the correlator tests the decisions as they leave the block, with a repeated symbol
    in and a dropped one missing. Of the 16 markers of revision 2's ``marker_slip`` case, each
    with a slip inside, revision 1's model misses four and tags four a symbol off. At 10 ppm the
    timing loop slips about once in 100,000 symbols, so about one marker in 1,600 holds a slip.
  - A ``rst_n`` assertion during a read's completion can reload the APB bridge's response
    holding registers from a register file in mid-reset, for the skew of the reset tree,
    because the reset raises ``~acknowledge`` while it lowers the other terms of their load
    enable. The read then returns a value that the register never held, and a served
    ``TAG_DATA0`` pop can lose its tag. A ``presetn`` assertion can reload the request holding
    registers in the same way.
  - At ``INTERP_ORDER`` = 3, about one interpolant in 800 is one step off ``4y`` rounded half
    up, because the constant 21845 stands in for 2^16/3. No layout carries order 3.
- The base flow's timing ECO, which routes again only the changed nets, does not meet the
  20 ps asked for. The nets of resized and moved cells are routed from scratch around wires
  that stay, and come back 10 to 45 ps slower each than the sizing assumed. On r18 the first
  round lost 0.143 ns and the second 32 ps, and five other attempts, recorded in the r18 run
  record, lost between 40 ps and 0.264 ns. A sizing that timed its changes on estimated new
  wires would avoid it, and OpenROAD cannot mix extracted and estimated wires in one session.
  This is not a sign-off item.
- The setup margin at the slow corner stays small (+0.036 ns), on the carrier loop's longest
  path from its stage-6 products to its stage-7 integral, which crosses the strip through a
  chain of repeaters. The ECO gives it useful skew, one buffer in front of the stage-7 gate,
  and five more gates get one each. Hold is met by 30 ps at the fast corner, the ECO's margin.
- Clock-pin slew at the typical corner is 135.2 ps against the limit of 150 (r15: 94.6 ps),
  on leaf clusters behind the snapshot gate that lie along the SRAM edge.
- The flow's six scenes make it slower. The clock-tree stage takes about 4 minutes, routing 10
  and the ECO 11, and each reading of the SDCs about 40 s. Placement still times the function
  mode with the scan controls free, because repair skips a net held constant and the scan
  enable must be buffered there.
- Power recovery stopped at the clock tree and the clock gates. Power-aware downsizing of cells
  with slack to spare was not tried, since the setup margin is small.
- The timing models give one setup and hold value at each input, taken with the transition of
  an ``sg13g2_buf_4``. A tool that reads only the late model of a corner sees the min
  clock-to-output late, which is optimistic for hold at the decoder.
- The bench case ``count_carry`` plays 2^23 valid cycles to reach the carry between the halves
  of the marker's symbol counter (41 to 56 s), so the bench's budget is 90 s a run, and the gate
  simulation of that run takes about 217 s. Four mutant survivors are argued equivalent in the
  verification summary, two of them in the read-data registers that release 1.1 gates, since
  the testbench is locked.
- The SRAMs' access energy is an estimate from the kit's datasheets, outside sign-off's figure.
  DRC density was not asked for and was not checked. The SRAMs are the kit's black boxes.

Release 1.1
-----------

Release 1.1 (run r15, commit 32c309b) ended ``SIGNOFF PASS`` with 29 checks and stays buildable
from its commit. Its figures stand beside 1.3's in the table of release 1.3, and its record is
the r15 run record. A chip tree balanced for 1.1 must be balanced again (integration notes,
clocks).

Release 1.0
-----------

Release 1.0 (run r12, commit 0a5b1c9) ended ``SIGNOFF PASS`` with 29 checks and stays buildable
from its commit. Its figures are in the r12 run record. A chip tree balanced for 1.0 must be
balanced again (integration notes, clocks).
