Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below was
worked through a concrete case, and the plan was changed to fix it. The last column names the
testbench run (``+test=NAME``) or flow run that covers the finding. DR-9 to DR-13 come from a
second reading of the plan after the RTL freeze. DR-9 and DR-10 were already handled in the
specification and gained directed tests. DR-11 and DR-12 changed the design, and DR-13 the
shift constraints and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - With eight new and four history samples, a four-tap interpolant can only use two
       basepoints, a phase 1.5 samples late needs window positions that do not exist, and a slip
       at the edge of a one-symbol range lands on the other edge, so jitter slips back and forth.
     - high
     - Fourteen samples per arm (six of history), midpoint one sample before the on-time
       point, basepoint from -4 to -1, and a slip lands one symbol from either edge.
     - ``drift``: 200 to 300 ppm of either sign plus jitter through both edges, bit-exact
       against the model, slips of both kinds read from ``TIM_SLIPS``. The model asserts that
       every tap lies in the window.
   * - DR-2
     - A three-cycle gap in ``smp_valid`` froze the whole pipeline, so the command left late
       and the held output registers showed the same symbols as valid three times.
     - high
     - The valid travels with the data and enables each stage's clock gate, so bubbles drain.
       History, NCO, integrators and counters advance only on their own stage's valid.
     - ``gaps``: random gaps of one to three cycles, every output compared with the model in
       every cycle.
   * - DR-3
     - Sample 7 is read by an on-time interpolant only in the next cycle, so with nine stages
       the command left at edge 10 at order 2 and 11 at order 3.
     - high
     - Gain shifts folded into the Costas sum stage (eight stages). Latency is defined for
       sample 7, 9 edges at order 2 and 10 at order 3 (10 at every order since R-3).
     - ``latency``: only sample 7 of ``smp_q`` changes in one cycle, edges counted to the first
       change of ``act_cmd`` (``FIGURE latency_cycles``), on RTL and on the final netlist.
   * - DR-4
     - Two markers in one lane with the same fractional interval but basepoints one sample
       apart wrote identical tags, since the lane field repeated the count's low bits.
     - medium
     - The count names the marker's last symbol, and the phase field holds the basepoint
       offset and the top six bits of the fractional interval.
     - ``ranging``: the marker's arrival stepped over two symbols in 1/16-sample steps and once
       across a forced slip, every tag compared with the model.
   * - DR-5
     - The trace fields added up to more than the 64-bit trace word, with no field map.
     - medium
     - Trace word fixed at 11 + 11 + 14 + 12 + 16 bits, with the same truncation in the model.
     - ``trace``: carrier integrator driven past 2^16, all 256 entries read back and compared.
   * - DR-6
     - ``presetn`` pulsed while a pop waited for a write-free cycle, and the late acknowledge of
       the abandoned pop completed the next write, which was never done, while the tag was lost.
     - high
     - ``presetn`` is synchronized into ``clk`` and resets the ``clk`` half of the bridge,
       which drops an unserved access and clears the acknowledge before the ``pclk`` half can
       issue again.
     - ``presetn_apb``: ``presetn`` pulsed at 33 offsets during a waiting pop on a full-rate tag
       stream, a write in the first ``pclk`` cycle after release, FIFO level, counts and tags
       checked so that no tag is lost.
   * - DR-7
     - ``rst_n`` cleared the read-data register between the two edges that took a read's
       acknowledge, and ``presetn`` before the ``clk`` decode cleared address and write data,
       so register 0 was written with 0.
     - high
     - Holding registers (address, direction, write data, read data) have no reset and load
       only while the handshake is idle. Only request, acknowledge and synchronizers reset.
     - ``rst_n_apb`` and ``presetn_apb``: each reset stepped in 1 ns increments across one write
       and one read, checking that no other register changes and no OKAY read is wrong.
   * - DR-8
     - A CPU asserted ``rst_n`` and read a status register at once. The request waited for the
       end of the reset, ``apb_pready`` stayed low and the bus deadlocked.
     - high
     - ``rst_n`` is synchronized into ``pclk``. While it is asserted there, every transfer ends
       at once with ``apb_pslverr``. After its reset the ``clk`` half serves a request only
       once it has seen the request low.
     - ``rst_n_apb``: ``rst_n`` held for 100 us with reads issued 0 to 3 ``pclk`` cycles after
       it falls, each ending with ``apb_pslverr``, then an access in the first ``pclk`` cycle
       after release; ``reset_clk`` does the same in mid-traffic.
   * - DR-9
     - With full-range limits the integrator sits at 2^27-1 and the command at 32,767. A hold
       on the at-limit flag alone keeps the integrator still when the error turns negative,
       since -2,048 of proportional term leaves the command at 32,767. With a flag that means
       "``act_cmd`` at its limit", the flag and the hold then never clear and the laser stays
       pinned until reset.
     - high
     - The hold applies only while the error pushes further out, and ``sat_hi`` means a sum
       above 32,767. The first reversed error updates the integrator, so the command of that
       cycle already leaves the limit.
     - ``windup``: ``ki`` = 4 and ``kp`` = 2, the command pinned at each end of its range for
       300 cycles, then the error reversed. The bench works out the error from the samples
       and requires the first command with the reversed error to be off the limit and later
       ones to keep moving.
   * - DR-10
     - After a 180-degree lock a decoder could invert ``sym_data`` again on ``sym_mark_inv``,
       start the codeword one symbol late by taking ``sym_mark_lane`` as its first symbol, or
       assume the old polarity for the rest of the marker's cycle.
     - medium
     - ``sym_data`` is corrected from the symbol after the marker on, later lanes of the same
       cycle included. ``sym_mark_inv`` is status only, and ``sym_mark_lane`` is the lane of the
       marker's last symbol. The specification and the interface say so at the ports.
     - ``polarity``: negated I samples with markers ending in lanes 0 to 3, inverted and normal.
       The bench derives every symbol's sign from the transmitted bits and checks the marker's
       lane and polarity flag.
   * - DR-11
     - The far transmitter sets the symbol rate, so at 10 ppm offset the timing loop slips about
       5,400 times a second. Each slip repeats or drops a symbol inside a codeword while
       ``sym_valid`` stays high, and only ``TIM_SLIPS`` records it, so the decoder loses every
       codeword that contains a slip.
     - high
     - A new output ``sym_slip[1:0]`` travels with the cycle whose lane 0 follows the slip. Bit 0
       marks lane 0 as a repeat of the previous symbol, bit 1 marks one dropped symbol ahead of
       lane 0, so the decoder deletes the repeat or inserts one erasure.
     - ``drift``: bit-exact against the model, with both kinds of slip counted on the port.
   * - DR-12
     - Each reset was synchronized into the other clock with asynchronous assertion. A
       ``presetn`` that fell just before a ``clk`` edge cleared the ``clk`` half of the bridge in
       mid-access, so a tag pop or a register write could be taken by some flip-flops and not
       others. ``rst_n`` did the same to ``apb_pready`` and ``apb_pslverr``. Simulation resolves
       these edges cleanly and timing does not check them.
     - high
     - Each reset asserts asynchronously in its own domain only. It sets a flag there, which the
       other half samples through two stages and uses as a synchronous clear, and which clears
       once the other side has acknowledged it.
     - ``reset_domains`` (own check): every asynchronous reset of a flip-flop traces to its own
       clock's pin and registers. It finds 8 crossing resets in the earlier RTL.
       ``rst_n_apb``, ``presetn_apb``, ``reset_clk`` and ``marker`` cover the transfer outcomes.
   * - DR-13
     - The plan's clock table said that ``scan_mode`` holds both resets inactive, while its scan
       section said that it hands them to the pins. With the second built and a tester that
       follows the first and leaves ``rst_n`` low, no ``clk`` chain shifts.
     - medium
     - The pins keep direct control in ``scan_mode``. The integration notes require both pins
       high during shift, and the shift constraints set them to 1.
     - ``scan_shift`` (own check): every chain shifts with both pins high and none with them low.

The review also recomputed and found sound the outline arithmetic, the SRAM rows and the band
between them, the pin pitches on every edge, the loop-filter update's delay budget, the port
budgets, static IR drop through the TopMetal1 straps, the tag FIFO's write and pop ordering and
the scan-mode SRAM enables. The SRAM read path has less slack than first planned (about 1.0 ns at
the slow corner), and the placement runs report it.

Layout review
-------------

A later review of the signed-off layout r09, its outline, its Liberty and its flow found the
cases below. R-3 led to the one RTL change after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R-1
     - The die was 4.85:1, not 5:1. The pin margin was added to a 5:1 core, so the die came out
       2,621.76 x 540.54 um, 8 um taller than a 5:1 slot of the same area (about 2,662 x
       532.4 um) that the chip's floorplan keeps between the deserializer and the decoder.
     - high
     - The die is a 5:1 rectangle of the frozen area, 2,661.60 x 532.32 um (1,416,823 um2),
       and the core is the die less the pin margin. SRAM rows, pins and rows are placed by
       query as before. The strap feed points in the sign-off configuration are written from
       the power grid by a script.
     - ``make check-floorplan`` (CI): die aspect 5.000 and area in the frozen range. It fails on
       the r09 outline (aspect 4.850). ``power_sources`` (own check) holds the feed points to
       the database.
   * - R-2
     - Sign-off read an older cell Liberty than the flow. The flow timed the cells with the
       kit's Liberty (0.1.4), while sign-off read the flow platform's copy (0.1.3), about 4%
       faster on long paths, and the loop-filter script and hand-off models followed sign-off.
       On the kit's data the ECO stage read -0.117 ns for r09.
     - high
     - Sign-off lists its three corners on the kit's current cell Liberty, and the flow, the
       project's scripts and the hand-off models read the same files. Setup and hold are
       closed on that data.
     - r12: slack at every corner and mode on the kit's Liberty, +0.029 ns setup at the slow
       corner and +0.042 ns hold at the fast one.
   * - R-3
     - Stage-6 error sums rest on a fragile skew fix. The worst setup paths ran from the
       interpolators along the north edge to stage 6 of the carrier loop (``prop_6``,
       ``integral_6``, ``error_6``) and of the timing loop at the east end, where a four-lane
       sum and a gain shift followed the crossing. They met the clock only with a delay cell
       behind each stage-6 clock gate, and on r08 the tree's branches cancelled most of it.
     - high
     - The carrier registers each lane's sign(I) times Q (9 bits) at stage 6, which spends the
       spare edge of the ten-edge bound. The sum and both shifts move to stage 7, the
       loop-filter update to stage 8 and ``act_cmd`` to stage 9. At order 3 the product stage
       is left out. The trace holds the timing loop's values one stage longer, so an entry
       still holds one cycle. The timing loop registers only its 11-bit error at stage 6 and
       takes the shifts at stage 7, with function and cycle timing unchanged.
     - ``latency``: 10 edges on the RTL and on the final netlist (``netlist_latency``).
       r11 and r12: the error sums no longer bind, and r12 meets setup without delay cells.
   * - R-4
     - The ECO stage did not check electrical limits. On r10 one SRAM output ended at
       65.31 fF against 64 fF after the ECO (``u_snapshot.u_snap_hi.u_macro/A_DOUT[44]``), and
       only sign-off found it.
     - medium
     - The ECO stage reads slew, capacitance and fanout misses at each corner on the extracted
       wires with sign-off's corner capacitance, repairs every driver above 85% of a limit
       before routing again, and stops on any miss that remains after routing.
     - ECO report of every layout from r11 on. With three times the extracted capacitance the
       check reports 19 slew and 17 capacitance misses at the slow corner.
   * - R-5
     - The signed-off layout was never rebuilt by the committed flow. r09's ECO and fill stages
       were run by hand, the clock-tree script changed after it, and the stage stamps held
       input paths, so a renamed build folder ran again.
     - medium
     - Stage stamps hash input contents only. The release layout is built by ``make signoff``
       from a fresh clone with an empty build folder, and that run is recorded.
     - r12, recorded: a fresh clone of the release commit ran ``make signoff`` to
       ``SIGNOFF PASS``.
   * - R-6
     - Four mutants survived. Two sit in the carry between the symbol counter's halves, first
       reached after 2^23 valid cycles, two were argued equivalent.
     - low
     - A directed case ``count_carry`` holds ``smp_valid`` high for 2^23 - 128 cycles and reads
       the tags around the carry. It shares a bench run with ``ranging``, whose time budget
       went from 30 to 90 s. The two equivalent mutants keep their argument.
     - ``ranging,count_carry`` kills both carry mutants (each applied by hand and in the
       sign-off draw).

Power and hand-off review
-------------------------

A review of release 1.0's power table and hand-off views found the cases below. P-2 led to the
second RTL change after the freeze, which adds clock gates only and changes no output.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P-1
     - The clock tree was built of the kit's largest buffer only. The builder derates each
       buffer's load limit a hundredfold when it picks one, so root, tree and leaves were all
       ``sg13g2_buf_16``, and the ECO's slew repair upsized to it too. On r12 its 973 buffers
       for 2,930 sinks took 24.2 of the block's 62.6 mW.
     - high
     - Root, tree and leaf buffers are named ``sg13g2_buf_4``, sized to a leaf of eight flops
       within 60 um (about 40 fF). The tree stage then repeats long clock wires, splits nets of
       more than eight loads, balances the gates' groups and adds useful skew, and the ECO
       delays early port registers. The ECO's slew repair stops at ``sg13g2_buf_8``. The plan
       and its figures are in the clocking section of the floorplan notes.
     - r13 (same placement as r12) and the release run r15: buffers by size and level and
       clock power from ``scripts/power_table.tcl``; clock-pin slew, port skew and hold from
       sign-off.
   * - P-2
     - Registers that hold almost every cycle sat on the free-running clock: 627 flops at about
       5.9 uW each, the SRAM read data, configuration, read indices and FIFO counters among them.
     - medium
     - Eight clock gates with the registers' own load conditions as enables take 398 of them
       off the free-running clock. The SRAM read data is clocked only in the cycle after a read,
       since ``A_DOUT`` changes only at a read.
     - The locked testbench (12 runs, every output bit-exact, latency 10), coverage and the
       mutant draw. Release run r15: power by class against r12.
   * - P-3
     - The kit's SRAM Liberty gives zero internal power, so sign-off's power figure reads
       0.00 mW for the four macros and the README did not say so.
     - low
     - Every power figure states that it leaves the SRAMs out. ``scripts/sram_power.py``
       estimates their access power from the kit's datasheets (energy per access at
       1.20 V, 25 C) and the enables of sign-off's workload.
     - r15: the estimate stands beside sign-off's figure in the README and the integration
       notes.
   * - V-1
     - The abstract LEF obstructed TopMetal1 over the whole die, the supply straps included,
       so a chip tool that lands no via inside an obstruction could not reach the supply pins.
     - medium
     - The TopMetal1 obstruction is cut into rectangles between the straps, each strap widened
       by the kit's TopMetal1 spacing (1.64 um).
     - The abstract check in ``make views``. ``make views-abstract-check`` fails on the
       release 1.0 abstract (obstruction within 1.64 um of ``VSS``).
   * - V-2
     - The layout had no spare cells, so a later fix would need new base layers.
     - medium
     - 38 groups of 13 spare cells at a pitch of 200 x 121 um over the logic area, placed after
       scan stitching, inputs tied, outputs open, off the scan chains.
     - r15: sign-off and the floorplan check on the layout with the spares. The integration
       notes list them.

Clock distribution and closure review
-------------------------------------

A reading of release 1.1 as a block handed to a chip team found the cases below. The function,
RTL, outline, pins, memories and spare cells stay as released, and so does the clock period.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C-1
     - The ``clk`` tree was balanced by delay chains. On r15 it reached the registers 4.40 ns
       after the pin at the slow corner (3.48 to 4.91 ns, up to 23 levels), against 1.94 ns on
       r12, because the balance put 78 buffers in front of 76 groups to lift them from 3.80 to
       4.40 ns, repeaters stood every 250 um, and the ECO padded early port registers. The chip
       must match its deserializer and decoder clocks to that figure over corners, and 5% OCV
       acted on 4.4 ns of clock path.
     - major
     - A trunk planned for the outline: ``sg13g2_buf_16`` from the west pin to the die centre
       and an H-tree along the long axis to eight column nodes, on twice the width and spacing.
       Taps, feeds and the builder's ``sg13g2_buf_4`` leaf trees hang below, and each clock
       gate sits at the centroid of its registers and hangs higher the more registers it has.
       No group is delayed to balance it. The plan and its figures are in the clocking section
       of the floorplan notes.
     - The clock-figures check holds the mean ``clk`` insertion at the registers to 2.5 ns at
       the slow corner and fails on r15 (4.45 ns). Release run r18: 1.97 ns, insertion at every
       corner (integration notes), depth by level and buffers by size against r15.
   * - C-2
     - Sign-off's port skew was met by four buffers in front of the clock pins of
       ``sym_mark_reg``, ``sym_valid_reg`` and ``u_sample_in.window_valid_reg`` (12 in all),
       which the free-running tree delivered 0.65 to 0.73 ns before the port registers' mean.
       They set the worst hold of the block, +0.0007 ns from ``smp_valid`` at the fast corner.
     - major
     - The free-running registers of each tap hang behind one buffer at the level of a clock
       gate, so they arrive with the gated ones, and the ECO no longer pads clock pins. It
       only reports port registers more than 0.35 ns from the mean.
     - ``make corner-figures``: the worst hold of each port group at each corner against r15.
       The ECO record lists port registers more than 0.35 ns from the mean, none on r18, so no
       padding buffer (r15: 12).
   * - C-3
     - The flow timed one mode with the scan controls free, so its worst routed path on r15 was
       a false one (``scan_mode`` into a clock gate's enable, -0.638 ns) that sign-off holds at
       0, and the ECO had to be kept blind to scan-control paths. The ECO also took the ports'
       reference arrival from before its own clock buffers and read the worst hold 31 ps better
       than sign-off.
     - major
     - The back-end stages time six scenes, function and shift mode at each of sign-off's
       corners, each mode with the SDC that sign-off reads. The SDC is read again after every
       change to the clock network and after the parasitics it is judged with.
     - The release run record tabulates the ECO's worst setup and hold in each mode and corner
       against sign-off's. On r18 they are at most 4.2 ps apart. ``make scenes-check`` does the
       same on a finished database.
   * - C-4
     - After sizing, the ECO destroyed every signal wire and routed the whole design again,
       which cost 70 ps, 0.34 ns and 0.13 ns of setup slack on r12, r14 and r15 and made a fix
       in metal alone impossible.
     - minor
     - Only the nets whose pins changed are routed again. Extraction rewrites every wire of the
       session into an ordered form that drops the router's min-area patches and that the
       router misreads as diagonal at extended wire ends (DRT-1010), so the other nets' wires
       are copied back from the routed database first. The sizing runs in rounds, each judged
       on the last one's extracted wires, after useful skew on the routed wires.
     - The ECO record gives the nets routed again and the slack lost to routing in each round.
       On r18, 198 and 11 nets, 0.143 ns and 32 ps. The 20 ps asked for was missed in every
       attempt (r18 record), and the item stays open in the README.
   * - D-1
     - The README's power table was missing. A failed splice had left its placeholder, an
       underscore and the word TABLE, behind the summary line.
     - minor
     - The README takes the power table from the same generated fragments as the integration
       notes, and a splice fails on any placeholder left in the document. CI scans the README,
       the notes and the run records for placeholders.
     - The splice failed on the release 1.1 README, naming line 58 and the placeholder, and
       wrote nothing.

Metal revision 1 review
-----------------------

Metal revision 1 adds ``CAR_LIMITS`` and a new ``ID`` to release 1.2 in metal alone, with the
spare cells that the layout carries. The plan was read for faults that a concrete case can show,
and each finding below changed it. The revision's run records (r19 for the working layouts and
r20 for the release run) give the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E-1
     - Near the west end the nearest scan chain is the ``pclk`` chain. At the fast corner
       ``pclk`` reaches its registers about 0.5 ns before ``clk``, so a link from a ``pclk``
       flop into a ``clk`` spare flop misses shift hold by about 0.3 ns, which no spare cell
       can make up. The shift SDC's false paths from the APB holding registers and the ideal
       clocks of the shift simulation both hide it.
     - high
     - Each flag flop is stitched into chain 0, a ``clk`` chain, between two free-running flops
       that hang below its own clock tap (``clock_free_0_north``), and its ``SCE`` joins the
       nearest ``scan_en`` leaf. The ECO stops if a link's flops hang below another tap. The
       floorplan check accepts a used spare only on a ``clk`` chain between flops of its tap.
     - ``make eco1-links``: shift hold of the four new links at the fast corner on sign-off's
       SPEF, 0.192 ns at the least, with no exception over them. ``checks-eco1``'s scan shift
       traces chain 0 two flops longer than on r18 (413 against 411), one for each flag.
   * - E-2
     - ``make signoff`` ran the project's own checks on the base's build folder, so scan shift,
       loop-filter slack, clock figures and the four-state reset would pass on r18's database,
       and latency and reset domains would read the unpatched RTL and bench.
     - medium
     - ``make checks-eco1`` runs every check on revision 1's database, netlist and slow SPEF and
       on the patched copy, into a folder of its own, and each verdict names what it read.
       ``make signoff`` runs it after ``make checks``.
     - The r20 record quotes each check's verdict line with the database, netlist, SPEF or
       design JSON it read.
   * - E-3
     - The bench already had the twelve runs that sign-off allows, so a new run for the flags
       would fail the design check.
     - low
     - The new cases join the runs ``loop_limits,windup``, ``reset_clk``, ``rst_n_apb`` and
       ``presetn_apb``.
     - ``signoff run signoff/crx_eco1.toml --only lock,design,bench`` passes with 12 runs (also
       in CI). The fault ``eco/car_limits_no_reset.patch``, which drops the flags' reset in the
       patched copy, is caught by ``+test=reset_clk``, and ``+test=rst_n_apb`` fails on it too.
   * - E-4
     - A sticky bit in ``STATUS`` cleared by a later ``CTRL`` write loses an excursion: software
       reads 1, the command clamps again, and the clear lands about 20 ``clk`` cycles after the
       read, so the next poll reads 0.
     - medium
     - The flags live in ``CAR_LIMITS``, which its own served read clears, and a set in the
       cycle of the read wins. High and low are separate flags.
     - ``+test=loop_limits,windup``: reads with the command pinned at a limit stay 1, a clamp
       between two reads shows in the second, a single clamped command stepped one cycle at a
       time across a read shows in exactly one of two reads, and ``STATUS`` reads and a refused
       write leave the flags. ``+test=reset_clk``, ``rst_n_apb`` and ``presetn_apb``: each
       reset alone in mid-traffic with a flag set, and an access in the first cycle after it.

Probing the bridge with the revision 1 cases found one behaviour of release 1.2's APB bridge
that its interface description did not state. A transfer that the ``pclk`` half starts in the
same ``pclk`` edge at which a one-cycle ``rst_n`` pulse reaches it is served by the ``clk`` half,
which is already out of reset, and then ends with ``PSLVERR``. A write or a tag pop issued there
takes effect although the response says it failed. The interface's section on resets now says
so, and the bench accepts ``PSLVERR`` on that read. The RTL of the bridge is frozen, so the
behaviour stays (README, open items).

Compact derivative review
-------------------------

The compact derivative puts revision 1's function into a second, smaller layout while the base
and revision 1 keep signing off. Its plan was read for the same kind of concrete failing case,
and each finding below changed it. The run records r21 to r24 give the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - A-1
     - The first plan averaged the room. If most of the datapath sits east of the north SRAM
       row, the cut comes out of the east, whose density would rise to about 78% at 85% of the
       die while the band stays near 35%. Spilled lanes would lengthen the stage-5 to stage-6
       crossing, which holds the worst path, and the RTL can't add a stage.
     - high
     - The room is budgeted by region from r18's placed and finished databases, the outline is
       chosen from a trial placement and global route, and the floorplan check holds each
       region's density and where the latency-free units and the lanes lie. r18 did not bear
       the premise out: the loops already sit in the band, the band is the densest region, and
       r18's own split gives 66%, 69% and 56% at 85%, so no logic had to move.
     - r21 (regions and units of r18, budget at 85% and 90%), r22 (trials at 85% and 90%: no
       overflow, placed setup met, global-route setup within 0.05 ns of r18's, densities and
       crossing length), and the floorplan check in compact mode (each region at most 72%,
       latency-free units at least 85% in the band, lanes at least 95% east), which fails on a
       copy with the loops moved east.
   * - A-2
     - Serving two layouts from the base's scripts means editing them. A re-expressed figure
       one site off moves every base cell without renaming a net, and every level still
       passes, because ``crx_eco1``'s ``[frozen]`` check compares with the base of the same
       run.
     - high
     - The base's scripts and settings are unchanged. The compact has its own floorplan and
       placement scripts and settings (``flow/compact/``), and shares only scripts that take
       every figure from the database or the common settings. ``eco/base_layout.digest`` holds
       r18's finished layout, and ``make signoff`` compares the rebuilt base with it before the
       ECO.
     - ``make base-digest`` in the release run r24, and ``make base-digest-fault``, where a
       copy with every instance one site east fails in all 88 instance chunks.
   * - A-3
     - The compact's outline differs from the requirements' 53% start, and a miss on the compact
       level could be read as the project no longer being signed off.
     - medium
     - No requirement is relaxed. The base keeps its outline and its own sign-off, the
       compact's outline is a goal of its own limits, and its starting utilization is held by
       the floorplan check in compact mode.
     - The README and r24 give each level's verdict apart, and the compact's floorplan check
       holds its start at 62.7% within 2 points.
   * - A-4
     - Both layouts keep the cell name ``crx`` and the same pins, so a chip could read the
       compact's LEF and GDS with revision 1's Liberty, and no tool would object.
     - low
     - The name stays, since the bench, gate simulations and equivalence instantiate ``crx``.
       Each layout's views go to their own folder, every LEF, netlist, Liberty and SDC names
       its layout in its header, and the views check compares the compact's models with the
       compact's own flat timing.
     - ``make views-compact``: every port group at every corner, and a fault case in which
       revision 1's models, checked against the compact's timing, fail both the header test
       and every port group.
   * - A-5
     - The quoted 85% die, 2,454 x 491 um, is 1,204,914 um2 and so over its own figure.
     - low
     - The outline is snapped before it is fixed: the largest 5:1 die under 85% whose edges lie
       on both track pitches, 2,452.80 x 490.56 um (1,203,246 um2, 84.93%), is in the
       settings.
     - Sign-off's die-area goal and the floorplan check's ``die_outline`` and ``die_area``.

150 MHz speed grade review
--------------------------

The speed grade puts revision 1's function at 6.666 ns on revision 1's footprint, while the three
135 MHz levels keep signing off. Its plan and the hand-off of release 1.4 were read for concrete
failing cases. The run records r25 to r28 give the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F-1
     - The README of release 1.4 had 311 lines, three pictures, two targets tables and the
       history of every release, where a short README is asked for.
     - medium
     - The README gives the design, one picture, one targets table with a column for each
       layout, the open items in brief and the commands in brief. The history moved to the
       release notes, the area and power tables and the command list to the integration notes.
     - The README as landed with each release.
   * - F-2
     - No record gave the wall time of ``make signoff``, and a fourth level could push a
       release run past a working session.
     - medium
     - ``scripts/release.sh`` runs two lanes of pinned threads (base, revision 1 and the
       compact at 8, the grade at 7) and writes each step's wall time.
     - The release run's record, with the times by level and the total.
   * - F-3
     - The placer has put the timing, carrier and marker loops in the band since r11, so the
       carrier's cycle crossed the strip twice and ``act_cmd`` left from the band.
     - high
     - The grade places the carrier's stages 7 and 8 with the timing loop at the centre of
       the lane bank, and the command stage on the hop to the ``act_cmd`` pins. The placer
       can't hold placement regions here, so the loops' registers are moved into their boxes
       and held through a second global pass.
     - r26 (trials), and the floorplan check's loop regions in ``crx_150`` mode.
   * - S-1
     - With the whole carrier at the east end, the stage 6 to 7 hop from lane 0 stays about
       1.4 mm long and 0.7 ns short.
     - high
     - Stages 7 and 8 at the centre of the bank, stage 9 alone towards the pins.
     - Stage 6 to 7 hop lane by lane and the stage 8 to 9 hop in r25 and r26, sign-off's setup.
   * - S-2
     - A one-sided clamp keyed by the error's sign returns 990 where revision 1 returns 500
       (integrator 1,000, ``lim_hi`` written to 500, error -10), and the locked bench has no
       such case.
     - medium
     - Both limit tests stay, in their order, each formed in carry-save form beside the sum.
       Every changed module is proven equivalent to revision 1's with registers cut.
     - ``make grade-formal`` and its fault case, the locked bench on the grade's RTL (r27).
   * - S-3
     - The footprint is fixed, and moving the loops east without a budget could take the east
       region near the 72% that the floorplan check allows.
     - medium
     - The budget of r25 moves about 41,700 um2 east (east about 61%, band about 44% on r18's
       figures) and leaves the marker in the band.
     - r25, and the floorplan check's region densities on the grade's placed and finished
       databases.

Revision 2 review
-----------------

Revision 2 changes the correlator's definition, the order-3 rounding and the APB bridge's
holding-register enables, so its plan was read for concrete failing cases like the others. R-1 to
R-3 are the faults that it repairs, each found on revision 1. R-4 and R-5 come from the reading
of the repairs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R-1
     - At +3,000 and -3,000 ppm with a marker every 256 symbols, 60 to 63 of 328 markers hold a
       slip, and 12 to 15 of them are reported a symbol or two off and 25 to 30 not at all. Lane
       0 repeating m62 gives a candidate ending with m63 at distance 32, and one ending with the
       repeat at distance 0.
     - high
     - The correlator tests the symbols as the decoder keeps them after ``sym_slip``: a repeated
       lane 0 is left out of the history and is no candidate, and a drop puts in an erasure,
       which counts in neither polarity.
     - ``+test=marker,polarity,marker_slip`` (repeats and drops near m0, in the middle and near
       m63, both polarities), and the model's ``test_marker_slips`` and
       ``test_erasure_distances``.
   * - R-2
     - A read served at ``clk`` edge c0, with ``rst_n`` falling between ``pclk`` edges p1 and
       p3, and the reset reaching ``acknowledge`` before ``request_seen_low``: ``access_valid``
       pulses, and a ``clk`` edge inside the pulse reloads the response holding registers from
       a register file in mid-reset.
     - medium
     - Every term of the holding registers' load enables holds or falls when its reset asserts:
       ``acknowledge_low`` and ``request_low`` are registers of their own that reset to 0, and
       the request synchronizer resets to 0.
     - ``make reset-skew`` (a served read, a served pop, a write under ``presetn`` and a
       request not yet seen, each with the skew forced) and ``make reset-skew-fault``.
   * - R-3
     - Order 3 with taps 10, 30, -5, 30 and ``mu`` = 205: ``4y`` = 1.4990, and the constant
       21845 gives 2.
     - low
     - ``r = (z + 3*2**22) >>> 23`` and ``(r*683 + 256) >>> 11``, exact over the whole range of
       ``z``.
     - ``make interp3-check`` and ``make interp3-check-fault``, and the model's
       ``test_interp3_example``, ``test_interp3_every_mu`` and ``test_interp3_division``.
   * - R-4
     - The erasure count is one OR per group of four entries, which is right only if two
       erasures never share a group.
     - medium
     - A valid cycle appends at most one erasure followed by four decisions, so two erasures lie
       at least five entries apart, which the specification states.
     - The ``marker_slip`` case's final stretch at -4%, which puts erasures into entries 65 and
       66, and the model's cover points.
   * - R-5
     - A new correlator at stages 7 and 8, and ``y_slip`` fanning out to about 130 shift
       multiplexers, on a base whose setup margin was +0.036 ns.
     - medium
     - One erasure count per lane at stage 7, and the two polarities' threshold compares in
       parallel at stage 8.
     - Revision 2's layout (run record r30) and sign-off's setup at the slow corner.

Revision 3 review
-----------------

Revision 3 changes only the reset of the snapshot's and trace's SRAM write registers, and the
reference model's timing of snapshot and trace writes. R-6 is the fault that it repairs, found on
revision 2 by reading. R-7 is a gap in the model, which revisions 0 to 2 share.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R-6
     - A trace armed with ``decim`` = 0 and a write pending in every cycle. ``rst_n`` falls
       alone, and the reset tree reaches ``write_address`` and ``write_data`` before
       ``write_pending``. A ``clk`` edge inside that skew writes zeros into entry 0, which then
       reads 0 after the reset. The snapshot's two SRAMs fail the same way.
     - medium
     - The write address and data registers of the trace and the snapshot have no reset, so a
       reset can only drop the write enable.
     - ``make reset-skew`` (a running trace and a running capture, each with ``write_pending``
       held across one edge of the reset) and ``make reset-skew-fault-rev2``.
   * - R-7
     - The model wrote a snapshot or trace entry when its stage loaded, so a ``clk`` reset lost
       none of them, and applied a new ``decim`` at once. After a reset in a running trace the
       model and the RTL read different values from the two lost entries, and ``STATUS``
       differs in the last two edges of a capture.
     - medium
     - The model writes each entry two edges after its stage loads, keeps the capture or trace
       running until then, loses the entries not yet written at a ``clk`` reset, and loads
       ``decim`` at each entry.
     - ``trace_edges`` and ``snapshot_edges``, in ``+test=trace,trace_edges`` and
       ``+test=snapshot_edges,snapshot``
