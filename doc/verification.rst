Dryas-CRX verification
======================

The testbench (``tb/crx_tb.sv``) was written from the specification and checks the RTL against
the reference model (``model/crx_model.py``) at every output port in every cycle. The model
generates each case's stimulus, expected outputs and APB transfers into ``tests/cases``, and it
closes the carrier loop through a laser model with a delay, so the bench plays a closed loop
without computing one. ``make model`` regenerates the cases, and CI checks that the committed
cases equal a fresh generation.

Runs
----

==============  ==============================================================================
run             what it checks
==============  ==============================================================================
workload        loops locking from reset, then sustained traffic with markers; prints
                ``FIGURE symbols_per_cycle`` from the first marker to the last valid output and
                gives the activity for power
gaps            random ``smp_valid`` gaps of one to three cycles (DR-2)
drift           +260 then -240 ppm with jitter through both edges of the phase range, then +5%
                past 2,048 repeat slips (DR-1), with both kinds of slip required on
                ``sym_slip``
ranging         marker arrival stepped by 1/16 sample over two symbols and across a slip (DR-4)
trace           decimated trace while the carrier integrator passes 2^16, all entries read (DR-5)
loop_limits     integrator limits, hold, command saturation, gains 0 and 15
marker          lanes, polarities, threshold edges, several hits in a cycle, full and empty FIFO,
                and a ``presetn`` pulse in mid-traffic with a read in the first cycle after it
snapshot        trigger, capture, read-back, refused reads, trigger during capture
reset_clk       ``rst_n`` in mid-traffic, a read while it is held and one in the first ``pclk``
                cycle after release
latency         one change of sample 7 of ``smp_q``, edges counted to ``act_cmd``
                (``FIGURE latency_cycles``, 10) (DR-3, R-3)
windup          full-range limits, the command pinned at 32,767 and then at -32,768 with the
                integrator held at ``ki`` = 4, ``kp`` = 2; the first command after the error
                reverses must be off the limit, and later ones must keep moving (DR-9)
polarity        loop at 180 degrees with two slips back to 0, markers ending in each lane,
                ``sym_mark_lane``, ``sym_mark_inv`` and every symbol checked against the
                transmitted data (DR-10)
rst_n_apb       ``rst_n`` held for 100 us with reads issued 0 to 3 cycles after it falls, then
                an access in the first cycle after release; ``rst_n`` stepped by 1 ns across a
                write and a read (DR-7, DR-8)
presetn_apb     ``presetn`` at 33 offsets during a pop that waits on a full-rate tag stream, a
                write in the first cycle after release, no tag lost; ``presetn`` stepped by
                1 ns across a write and a read (DR-6, DR-7)
count_carry     2^23 - 128 valid cycles of zero samples, then threshold 31 and the 256 tags
                around the carry between the halves of the symbol counter, all read over APB
marker_slip     revision 2: 16 markers with a repeat or a drop inside them, at +3,000 and
                -3,000 ppm, near m0, in the middle and near m63 in both polarities, each
                reported at its last symbol with its tag's count, then -4% at threshold 31
==============  ==============================================================================

A run can play several generated cases in turn, each from its own reset, and the sign-off
allows twelve runs at most. ``windup`` therefore follows ``loop_limits`` in the run
``+test=loop_limits,windup``, ``polarity`` follows ``marker`` in ``+test=marker,polarity``
(and ``marker_slip`` follows both in revision 2), and ``count_carry`` follows ``ranging`` in
``+test=ranging,count_carry``.

``count_carry`` is 8,388,821 edges long, so its folder holds runs of equal edges
(``segments.hex``) instead of one line per edge, and the bench still checks every output at
every edge. The model steps the hold of zero samples only until one more step leaves its state
unchanged apart from the symbol count, and counts the rest of the hold forward.

The ``windup`` and ``polarity`` checks work from the specification and from what the case
sent, not from the model. Each case keeps P at its reset value (b = -2, mu = 0), so every
on-time interpolant is four times its window tap and transmitted symbol j (sample 2j) comes out
as symbol j + 1 after reset. ``windup`` gets its carrier error from the samples this way, and
``polarity`` reads the transmitted bits, amplitudes and channel polarity from ``sent.hex`` in its
case folder. Each check was seen to fail on a broken copy of the RTL. A hold on the flags alone
left ``act_cmd`` at 32767 one command too long, and new polarity applied one cycle late or a
``sym_mark_lane`` one lane high were caught at the first marker. With the model broken the same
way and the cases regenerated, the model comparison passed and only these checks failed.

Coverage and mutants
--------------------

The runs reach 100% of the RTL's lines and 99.6% of its branches. The one branch not taken is
the ``scan_mode`` bypass of the reset synchronizers, which the function-mode bench never
selects.

In the sign-off mutant draw of run r09, 28 of 30 mutants over all modules and 18 of 20 in
control logic are caught, above the bars of 85% and 70%. After the reset rework, one draw left
``u_presetn_sync.second_stage`` without its reset alive. The ``pclk`` half then resets one edge
late and can raise ``apb_pready`` once while ``presetn`` is low. The testbench now checks at
every falling ``pclk`` edge that the APB outputs are zero while ``presetn`` is low, and
``presetn_apb`` fails with that mutant applied by hand.

The r09 draw also left two survivors in the carry between the halves of the marker's symbol
counter (``u_marker.low_full`` stuck at 0, and bit 19 of ``count_low`` stuck at 0 in the compare
that sets it). The carry first acts after 2^23 valid cycles (62 ms of traffic), and
``count_carry`` now reaches it. Bit 19 of 0x7FFFFE is 1, so the second mutant's compare never
matches either. Both keep the high half from stepping, and tag 128, the first after the carry,
reads 0 instead of 0x200 in ``TAG_DATA1``. Each was applied by hand to a copy of the RTL
and failed ``+test=ranging,count_carry`` there, and the sign-off draw with the case in place
(release run r12) catches 30 of 30 mutants over all modules and 18 of 20 in control logic.

Reaching the carry costs more simulation time than the rest of the bench. We measured it on the
sign-off build of the bench (Verilator 5.046, one thread per run, ``-O1``):

===============================================  ============================================
measurement                                      result
===============================================  ============================================
design alone, zero samples, ``smp_valid`` high   470,000 valid cycles/s, 2^23 cycles in 18 s
the bench playing ``count_carry``                150,000 to 205,000 valid cycles/s
run ``+test=ranging,count_carry``                41 to 56 s
same run on the synthesized netlist              217 s
all runs together                                1.5 s before, 42 to 52 s after
CI sign-off checks at 3 threads                  189 s before, 654 s after
all CI steps at 3 threads, summed                about 6 minutes before, about 14 after
===============================================  ============================================

The bench takes over twice as long per cycle as the design alone. Stopping ``pclk`` during the
hold and dropping the bench's own per-cycle monitors gave 33 s in a trial, still above the old
budget of 30 s a run, so the bench was left as it is and the budget in ``design.json`` is now
90 s a run. The design check does not read that figure, and CI stays within its aim of
20 minutes. Sign-off notes that the runs take more than its aim of 40 s together. The added time falls mostly on the mutant check, because every
mutant that the shorter runs miss also plays ``count_carry``.

The clock gates of release 1.1 add registers and enables, so the draw moved. In the sign-off
draw of release run r15, 29 of 30 mutants over all modules and 17 of 20 in control logic are
caught. Two survivors are those of release 1.0 below. The other two sit in the new code, and
neither can reach an output:

- ``u_snapshot.u_snap_hi.read_data`` without its reset. The read-data gate is open while reset
  is asserted, so the register loads ``A_DOUT`` instead of zero, and after reset it holds that
  word until the first snapshot read. ``apb_prdata`` shows snapshot data only two cycles after
  a read that the same access issues, and that read reloads the register first.
- ``u_trace.u_trace.read_issued`` without its reset. Its clock is free-running and it loads
  ``read_enable``, which is low while the trace controller is in reset, so the first edge in
  reset clears it. Even a stray one would only reload the unchanged ``A_DOUT`` once.

The testbench is locked for this release, so these two are argued here rather than given a new
case. The two survivors of release 1.0 change no output under any input:

- ``u_timing.valid_7`` stuck at 1. It only enables the clock gate of stage 8, whose registers
  load from stage-7 registers that change only when a valid cycle enters stage 7, which sets
  ``valid_7`` at the same edge. A stuck enable therefore reloads the value that stage 8 already
  holds. Since R-3 it also sets the valid of the timing loop's trace stage 9, which then
  reloads unchanged stage-8 values in the same way.
- ``u_trace.u_trace.read_enable`` stuck at 1. It adds a read to every trace write, and the
  kit's SRAM model then writes through, showing the written word on ``A_DOUT``. The trace is
  read over APB only while it is not armed, and every such read issues its own SRAM read two
  cycles before the data is taken, so the write-through word never reaches ``apb_prdata``.
  Since release 1.1 the stuck read also holds the read-data gate open in every cycle, which is
  the ungated behaviour of release 1.0.

Metal revision 1
----------------

Revision 1 is verified on a patched copy. The frozen RTL, bench, model and cases stay as
release 1.2 has them, and ``eco/rev1.patch`` holds every change to them. ``make eco-src`` copies
``rtl``, ``model``, ``tb``, ``tests`` and ``design.json`` to ``build/crx_eco1/src`` and applies
the patch there, again only when the content of those files or of the patch changes. Sign-off
reads every path in a design.json from the project's root, also when the file lies in a
subfolder, so the copy's ``design.json`` names its RTL, bench, cases and model under
``build/crx_eco1/src``, and the specification and constraints at the root. The bench reads its
cases from the folder in the define ``CASE_FOLDER``, which that ``design.json`` sets. To change
revision 1, we edit a tree that holds the patched files and write the patch again with
``make eco-patch ECO_TREE=TREE``.

The model and the case generator take the revision as a parameter. With ``--revision 0`` the
patched generator writes the committed cases of ``tests/cases`` bit for bit, and CI checks
that. Revision 1 changes three cases, ``loop_limits``, ``windup`` and ``reset_clk``, which the
patch carries. The bench joins the new cases to existing runs, since it already has the twelve
runs that sign-off allows:

==========================  ======================================================================
run                         revision 1 cases
==========================  ======================================================================
``loop_limits,windup``      ``CAR_LIMITS`` reads 0 after reset and while only the integrator is
                            clamped (limits of +-12,000), 3 after the command has hit both ends,
                            and 0 on a second read at the end. In ``windup`` it reads 1 twice
                            around a ``STATUS`` read with the command pinned high, since the
                            condition holds in the cycle of each read. Off the limit, two
                            ``STATUS`` reads and a refused write leave it at 1, and the next read
                            gives 0. The low end then reads 2, and a write at the end clears
                            nothing.
``loop_limits,windup``      after ``windup``, a single clamped command at each end, stepped one
                            ``clk`` cycle at a time over 16 steps across a read. Each excursion
                            must show in exactly one of that read and the next.
``reset_clk``               ``high_seen`` set by both limits at 0x7FFF000, then ``rst_n`` for 60
                            cycles in mid-traffic, a read of ``CAR_LIMITS`` in the first ``pclk``
                            cycle after each release and one during traffic (all 0). The decode
                            list reads 0x048 in place of 0x00C, ``ID`` reads 0x43525832 and a
                            write to ``CAR_LIMITS`` is refused.
``rst_n_apb``               both flags set, a ``STATUS`` read and a refused write, ``rst_n`` held
                            for about 0.7 us in mid-traffic with a refused read during it, and a
                            read in the first ``pclk`` cycle after release (0).
``presetn_apb``             both flags set and the command off both ends, a ``presetn`` pulse in
                            mid-traffic and a read in the first ``pclk`` cycle after release (3).
                            Then ``presetn`` is stepped by 3 ns across 80 reads, with
                            ``low_seen`` set again before each.
==========================  ======================================================================

The generated cases are checked against the model. The stepped cases are not, since the cycle in
which a read is served depends on the phase of the two clocks. They hold the integrator at a
limit by setting both limits to it, keep I at +31 and give Q one sign per cycle, so each valid
cycle's error takes the sign of its own Q samples and is never zero. ``act_cmd`` is then 0x7FFF
or 0x8000 exactly when the command was clamped, and the bench counts those cycles. In the
excursion sweep, the first read reports it in steps 0 to 8 and the second read in steps 9 to 15,
at both ends. We applied four wrong versions of the flags to copies of the RTL by hand, and the
``loop_limits,windup`` run failed on each:

=====================================================  ==========================================
change                                                 first failure
=====================================================  ==========================================
the read's clear wins over a set in the same cycle     step 9 of the sweep, both reads 0
the read returns the stage-9 flags with the register   step 9 of the sweep, both reads 1
a write clears the flags                               ``windup``, read after the refused write
                                                       gives 0 instead of 1
a ``STATUS`` read clears the flags                     ``loop_limits``, 1 instead of 3 after a
                                                       ``STATUS`` read
=====================================================  ==========================================

In the ``presetn`` steps, 9 reads were dropped before the ``clk`` side served them and still
read 2 afterwards, 27 were served and then withdrawn and read 0 afterwards, and 44 completed.
The bench requires both withdrawn outcomes, which the interface specification states.

``eco/car_limits_no_reset.patch`` removes the flags' reset in the patched copy. It is the fault
of ``signoff/crx_eco1.toml`` and must fail the bench, and sign-off's faults check finds it
caught by ``test=reset_clk`` with ``CAR_LIMITS read in the first pclk cycle after rst_n rises
(low for 13 pclk edges) ended with pslverr 0 and 0x00000001, expected 0``. The ``rst_n_apb``
run fails on it as well, with ``CAR_LIMITS across rst_n, first pclk cycle after release: APB
read of 0x00c returned 0x00000003, expected 0x00000000``.

The sign-off draw of revision 1 (``--only mutants,coverage``) catches 29 of 30 mutants over all
modules and 17 of 20 in control logic, and the runs reach 100% of the lines and 99.6% of the
branches (253 of 254, the ``scan_mode`` bypass again). The four survivors are those of release
1.1 and 1.0 argued above (``u_snapshot.u_snap_hi.read_data`` and ``u_trace.u_trace.read_issued``
without reset, ``u_timing.valid_7`` and ``u_trace.u_trace.read_enable`` stuck at 1). No mutant
of that draw lies in the flags, and the hand-applied changes above stand in for them.

CI runs ``make eco-src``, the patched model's self-checks, both case checks and
``signoff run signoff/crx_eco1.toml --only lock,design,bench``, which together took 112 s at four
threads. Revision 1's mutants and coverage took 11 minutes more at four threads, which would
carry CI past its aim of 20 minutes, so they run outside CI.

The revision 1 ``reset_clk`` case moved its one-cycle ``rst_n`` pulse to a new phase of
``pclk``, and the read in the first ``pclk`` cycle after it then ended with ``apb_pslverr``.
The ``pclk`` half had started the transfer before it saw the pulse, the ``clk`` half served it,
and the ``pclk`` half then ended it with an error. The bridge is unchanged from release 1.2, so
the interface specification now states this outcome (section Resets), and the bench accepts
``apb_pslverr`` in that first cycle only after a pulse that it saw low at fewer than four
``pclk`` edges.

150 MHz speed grade
-------------------

The grade runs revision 1's bench, model and cases unchanged on its own sources
(``build/crx_150/src``, revision 1's copy with the grade's patch). ``make grade-bench`` runs the
sign-off command's lock, design and bench checks on them. On the first grade patch (stage 8 of
the carrier) all three pass, with ``bench_symbols_per_cycle=4`` and ``bench_latency_cycles=10``
in the report of that run (``build/bench-150``).

A locked bench cannot gain a case for a rewritten module, so ``make grade-formal`` also proves
every module that the patch changes equivalent to revision 1's. Both versions are elaborated
with yosys under the same parameters, and every register is cut, so that its present state is
a free input and its next-state function, reset included, is an output. Each clock gate's
enable becomes an output too. The two are joined in a miter, which ``&cec`` in yosys-abc must
prove constant. The proof is therefore combinational over every register value, not only the
reachable ones. It needs the same registers under the same names on both sides, and a miter
that cannot be built, a time-out (600 s) or an undecided proof fails.

===============  ================================  =============================================
module           ``make grade-formal``             ``make grade-formal-fault``
===============  ================================  =============================================
``crx_carrier``  equivalent, 409 inputs, 2,367     the compressor's sum against ``lim_hi`` with
                 AND nodes, 2 s                    its first XOR made an OR fails, 2 s
===============  ================================  =============================================

Revision 2
----------

Revision 2 is verified on a patched copy in the same way. ``eco/rev2.patch`` holds every change
to revision 1's patched copy, whose ``design.json`` paths are first moved to
``build/crx_rev2/src``, and ``make rev2-src`` writes the copy there. To change it, we edit a
tree that holds revision 2's files and write the patch again with
``make rev2-patch REV2_TREE=TREE``. The model takes revision 2 as its default and still writes
revision 1's cases bit for bit with ``--revision 1``, which CI checks. Revision 2 changes the
``workload``, ``drift``, ``loop_limits`` and ``reset_clk`` cases and adds ``marker_slip``.

Each repair has a test that fails on revision 1 and passes on revision 2:

========================  ==========================================================================
repair                    test, and its result on revision 1
========================  ==========================================================================
marker with a slip        ``marker_slip`` in ``+test=marker,polarity,marker_slip``. Revision 1's RTL
                          misses the marker with a repeat of m31 at edge 268 (``expected ...
                          sym_mark 1 ... seen ... sym_mark 0``), and revision 1's model tags 12 of
                          the 16 markers, four of them a symbol off. The model's
                          ``test_marker_slips`` and ``test_erasure_distances``.
holding-register enables  ``make reset-skew``, an Icarus bench of the RTL in the patch
                          (``tb/crx_reset_skew_tb.sv``) that forces registers to their reset
                          values ahead of the pin, with a ``clk`` edge in between: a served read, a served pop, a write under ``presetn`` and a request not
                          yet seen by the ``clk`` half. Each must end as it does without skew.
                          ``make reset-skew-fault`` runs it on revision 1, which changes the
                          outcome of all four (the pop ends with ``apb_pslverr`` and data 0).
                          It runs on revision 3's sources, with two more cases (section
                          Revision 3).
order-3 rounding          ``make interp3-check``, a unit bench of ``crx_interp`` at order 3 over the
                          example, 16 corner tap sets and 2,000 random ones at every ``mu``
                          (516,097 interpolants) against ``4y`` rounded half up. Revision 1's
                          interpolator gives 672 wrong ones (``make interp3-check-fault``). The
                          model's ``test_interp3_example``, ``test_interp3_every_mu`` and
                          ``test_interp3_division``, which checks the division over the whole
                          range of ``r``.
========================  ==========================================================================

CI runs revision 2's copy, model, both case checks, its bench, the two repair checks with
their fault cases and its flow through placement with ``--early``. On commit f9810da, on a clean
clone at 8 threads, all 30 steps passed in 1,501 s, 315 s of them revision 2's, so CI now runs
about 5 minutes past its aim of 20.

Sign-off's fault case for revision 2 lets the correlator test lane 0 of a repeat cycle
(``eco/rev2_repeat_fault.patch``), and the bench must fail on it. The sign-off draw of revision 2
(``--only lock,design,bench,coverage,mutants``) catches 29 of 30 mutants over all modules and 17
of 20 in control logic, one of them in the correlator's erasure flags, and the runs reach
100% of the lines and 99.6% of the branches (256 of 257, the ``scan_mode`` bypass again). The
four survivors are the ones argued above. Twelve mutants of the new correlator logic, applied by
hand, all fail the marker run. The orders 1 and 2 netlists of the interpolator are byte for byte
those of revision 1, and an equivalence proof of ``crx_interp`` at both orders, old against new,
passed (with a fault case that fails it).

What these tests leave out:

- The tie of the two polarities (equal distances count as normal) is tested only by the model's
  self-test. A mutant that flips only exact ties passes every bench run, since a tie that wins
  needs two or more erasures and every other lane at 31 or more.
- With the timing loop unlocked (``loop_limits`` at its largest timing gains), the slip flags
  no longer describe the symbols, and revision 2 finds 23 markers where revision 1 found 29. The
  specification defines the outcome, and the bench follows the model there.
- The reset-skew bench forces the orders that the repaired faults need. It is no proof over
  every order of every register.
- The order-3 unit bench holds every stage valid, so bubbles and clock gating at order 3 are not
  exercised there, and no layout times order 3.
- The marker_slip case places its markers on slips measured in the model, so a change of the
  timing loop moves them and the generator then stops with an error.

Two weaknesses of the same kind as the bridge's were found by reading revision 2's RTL. The
first is repaired in revision 3 (section Revision 3):

- A snapshot or trace write whose ``clk`` reset reaches the write address or data before the
  write enable can write zeros into entry 0 or into its own entry, or its data into entry 0, at
  a ``clk`` edge inside the skew.
- A read that the ``clk`` side serves at the very edge at which the reset reaches the register
  file can load the holding registers from a register file in mid-reset. If its acknowledge
  still reaches the ``pclk`` side, the read ends without ``apb_pslverr`` and with a wrong value.
  No order of resets in the bridge prevents it.

Revision 3
----------

Revision 3 is revision 2 with the reset taken off the write address and data registers of the
snapshot and trace SRAMs. ``eco/rev3.patch`` holds its changes to revision 2's patched copy,
whose ``design.json`` paths are first moved to ``build/crx_rev3/src``. ``make rev3-src`` writes
the copy there, and ``make rev3-patch REV3_TREE=TREE`` writes the patch again from an edited
tree. The model takes revision 3 as its default and still writes the cases of revisions 1 and 2
bit for bit with ``--revision 1`` and ``--revision 2``, which CI checks. Revision 3 changes only
``ID`` in the cases.

The repair's test is in the reset-skew bench. Two cases run a trace with ``decim`` = 0 and a
snapshot capture, with random samples in every cycle, until entries 0 to 5 are written and entry
6 is pending. ``rst_n`` then falls, and with skew the bench holds ``write_pending`` at 1 across
the next ``clk`` edge, so that the reset has reached every other flip-flop first. The bench
checks that the SRAM's write enable is high at that edge, and never forces the address or data
registers, so it models the reset tree and not the answer. After the release it reads entries 0
to 5 over APB, which must equal what was written before the reset. The pending entry may be lost
and is not read.

==================  ===================================================================
sources             ``scripts/reset_skew.sh`` with revision 3's bench
==================  ===================================================================
revision 3          all six cases end as without skew (``make reset-skew``)
revision 2          ``running_trace`` and ``running_snapshot`` read entry 0 as zero, and
                    the four bridge cases end as without skew
                    (``make reset-skew-fault-rev2``)
revision 1          all six cases differ (``make reset-skew-fault``)
==================  ===================================================================

The model writes snapshot and trace entries as the RTL does, from revision 2's patch on. It takes
an entry when the recorded stage loads, holds it beside the SRAM for one edge and writes it at
the next. A capture or trace runs until that last write, a ``clk`` reset loses the entries not
yet written, and ``decim`` is loaded at each entry. Two cases of revision 2's patch compare these
edges with the RTL bit for bit, and each of their points fails the bench when generated by the
earlier model, which wrote an entry when its stage loaded and applied a new ``decim`` at once:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - case, run
     - what it checks
     - earlier model
   * - ``trace_edges``, ``+test=trace,trace_edges``
     - ``decim`` rewritten while the trace is armed (4, 1, 6, 0, each between entries) and entries
       4 to 22 read back, then ``rst_n`` in a running trace and entries 88 to 92 read (90 and 91
       are lost)
     - ``TRACE_DATA0`` of entry 5 reads ``0x0004ffed`` for ``0x0003fff9``, and the reads of
       entries 90 and 91 differ
   * - ``snapshot_edges``, ``+test=snapshot_edges,snapshot``
     - ``STATUS`` and ``SNAP_DATA2`` read at the last two edges of a capture and the first edge
       after it, then ``rst_n`` in a running capture and entries 96 to 100 read (98 and 99 are
       lost)
     - ``STATUS`` reads ``0x301`` for ``0x302``, the data read at the second edge ends with
       ``apb_pslverr``, and the reads of entries 98 and 99 differ

The reads of ``snapshot_edges`` must land on exact ``clk`` edges. The generator places them from
the testbench's clock periods and phase and the bridge's two-flop crossing, so the case must open
its run. Cases built one edge early or late fail the bench, so a wrong placement cannot pass.

CI runs revision 3's copy and model, its cases against those of revisions 1 and 2, its bench,
the reset-skew check with both fault cases, the order-3 check with its fault case and its flow
through placement with ``--early``, in place of revision 2's steps. On commit f9ea3c1, on a
clean clone at 8 threads, all 32 steps passed in 49 minutes, while a sign-off run of 8 threads
shared the machine, so that time says nothing of CI's own.

What these tests leave out:

- The bench forces one order, in which the reset reaches the address and data before the write
  enable. In revision 3 those registers have no reset, so no other order exists there, but the
  two other orders of revision 2 (zeros into the pending entry, its data into entry 0) have no
  case of their own.
- The skew is forced on zero-delay RTL, not on the netlist with its reset tree.
- The stimulus comes from a fixed seed, so the entries' values hold for that seed only. The
  bench checks that no entry written before the reset is zero, so that a cleared write shows.

Project checks
--------------

Beside the sign-off command, ``make checks`` runs the project's own checks. Each prints one
``PASS`` or ``FAIL`` line, and a check that cannot run fails.

=======================  ====================================================================
check                    what it shows
=======================  ====================================================================
``reset_domains``        every asynchronous reset or set of a flip-flop in the RTL traces only
                         to its own clock's reset pin and registers (also run in CI); the RTL
                         before the reset rework fails it with 8 crossing resets
``scan_shift``           every chain of the routed netlist shifts a pattern out after exactly
                         its length with both reset pins high, and none does with them low
``reset_x``              no control output is unknown after reset, in Icarus on the RTL and
                         on the final netlist
``loop_filter_slack``    setup slack of the loop-filter update into the carrier integrator at
                         the slow corner
``power_sources``        the strap feed points in the sign-off configuration are those of the
                         database's TopMetal1 straps; it fails on the list of the earlier
                         outline (136 points listed, 140 read)
``clock_tree_figures``   utilization, insertion delay and port-register skew of the built tree,
                         and the mean ``clk`` insertion at the registers, at most 2.5 ns at the
                         slow corner; it fails on r15's database at 4.45 ns
``netlist_latency``      the ``latency`` run on the final netlist
``antenna_strict``       cumulative antenna ratios on the final GDS, with the gates and metal
                         inside the SRAMs, from a run-time copy of the kit's KLayout antenna
                         deck; it fails on release 1.2's finished GDS with six gates of the
                         trace SRAM at up to 244.3 against 200
=======================  ====================================================================

Sign-off's antenna check and the router's ``check_antennas`` read the SRAMs' LEF abstracts, so
the metal that an SRAM input carries inside the macro (``ANTENNAPARTIALMETALAREA``, up to 41%
of the limit on these macros) is not counted, and the kit's deck counts a net as protected by
any diffusion on it, even one that only a higher metal joins. ``scripts/antenna_strict.sh``
writes a copy of the kit's ``antenna.drc`` into the check's own folder with three edits, each of
which must take, or the check fails: a layer's area counts unless the net, as joined up to that
layer, has a driver or diode of more than 0.16 um2; every gate is held to the ratio without a
protection diode (200); the deck's own folder is named for its includes.
``scripts/antenna_report.py`` merges the markers of each gate, lists it with its worst
cumulative ratio and the instance that holds it, and fails on a gate more than 10% over its
limit (220 against 200), on any marker of a rule without a ratio, and on a report without the
deck's cumulative rules. CI runs the reader alone (``scripts/antenna_report_test.sh``) on an
excerpt of r34's report in ``tests/antenna``: it must fail the excerpt on its gate at 244.3,
pass a copy with only the gate at 210.8, and fail a copy without the rules' descriptions.
``make antenna-strict-fault`` runs the whole check on release 1.2's finished base,
where it must fail on the trace SRAM's gates; it fails with six gates over 220 and six more
between 200 and 220, in ``u_trace`` and both snapshot SRAMs (run r34).

The antenna stage (``eco/antenna_stage.tcl``) estimates each SRAM input's worst ratio from the
routed database: ``check_antennas``' cumulative ratio on each metal whose net reaches no driver
or diode there, plus the pin's ``ANTENNAPARTIALMETALAREA`` over its ``ANTENNAGATEAREA`` from the
LEF. On release 1.2's base the estimates of the six SRAM inputs over 200 (243.0, 220.3, 219.3,
209.5, 205.3 and 200.1) lie 1.2 to 1.3 below the strict deck's figures for the same gates
(244.3, 221.5, 220.6, 210.8, 206.6 and 201.4; run r34), so the stage routes again every input
whose estimate exceeds 180.

Two more checks run inside the flow. The floorplan check (``make check-floorplan``, also in CI)
holds the placed design to the outline, keep-outs, pin sides, routing layers and scan chains,
and it fails on the earlier 4.85:1 outline with ``FAIL aspect  die 2621.76 x 540.54 um, aspect
4.8503``. The ECO stage reads slew, capacitance and fanout misses at each corner on the
extracted wires and stops on any after its routing. Read with three times the extracted
capacitance, it reports 19 slew and 17 capacitance misses at the slow corner. Its fanout count
leaves antenna diodes out, as sign-off does, and with a fanout limit of 4 set for the test it
reports 2,380 misses on r13's final database, against none at the kit's limit of 8.

The views check (``make views``) reads the abstract LEF back and holds its pins, supply straps
and obstructions to the database. It fails when a TopMetal1 obstruction lies within the kit's
spacing of a supply pin, and ``make views-abstract-check`` fails on the release 1.0 abstract
with ``TopMetal1 obstruction at (0.0 0.0 2661.6 532.32) um closer than 1.64 um to supply pin
VSS``. It also fails on copies of the new abstract with one TopMetal1 rectangle removed,
shortened or moved into a gap, with the Metal3 obstruction removed, or with a TopMetal2
obstruction added.

``loop_filter_slack`` and ``clock_tree_figures`` read sign-off's SPEF and stop when it does not
belong to the database, that is when it names pins that the database lacks or leaves a driver
with loads unannotated. Unread inputs and the open outputs of spare cells have no loads and are
left out of that test. Both share that test, and ``loop_filter_slack`` read with r12's SPEF
stops on r15's database with 5,954 warnings.

Metal revision 1 runs the same checks with ``make checks-eco1``. They read its finished database
and netlist in ``build/crx_eco1/finish``, sign-off's slow-corner SPEF of that layout in
``build/signoff/crx_eco1``, the strap feed points of ``signoff/crx_eco1.toml`` and the patched
copy of the sources through its design JSON (``build/crx_eco1/src/design.json``), whose paths
are relative to the project root as sign-off reads them. Every verdict names the database,
netlist, SPEF or design JSON that it read. The results go to ``build/checks_eco1``, so the
base's summary in ``build/checks`` stays. The start utilization comes from the base's
synthesis, since revision 1 keeps the base's floorplan.

Two checks do more on revision 1. Scan shift also traces the base's finished database and
prints each chain's length beside the base's. Each chain must equal the base's once its spare
flops are taken out, and at least one spare flop must have been added, so the run fails on the
base's own layout. The floorplan check runs on the finished database as well, since only that
one holds used spares, and its chain trace passes the hold buffers there. A spare flop whose
``RESET_B`` is still on its tie cell must stay off the chains. One whose ``RESET_B`` is on a
reset net is a used spare, and it must sit on one of the seven ``clk`` chains with ``SCE`` on
``scan_en``, between two flops that take their clock from the trunk through the same cell as
the spare. That cell is a tap, a feed beside it (the free-running registers of the two western
columns hang on one) or a large clock gate on a column node. The new links then share the
spare's clock path below the trunk, so their shift hold at the fast corner needs no new cells.
The ``pclk`` chain is refused, because ``pclk`` reaches its registers 0.5 to 0.7 ns before
``clk`` at the fast corner. With ``spare_2_00_flop`` stitched onto the ``pclk`` chain of a copy
of r18's database, the check fails with ``FAIL spare_flops spare_2_00_flop is on chain 7, which
is in pclk and clk``.

The compact layout runs the same checks with ``make checks-compact``. They read its finished
database and netlist in ``build/crx_compact/finish``, sign-off's slow-corner SPEF of that layout
in ``build/signoff/crx_compact``, the strap feed points of ``signoff/crx_compact.toml`` and
revision 1's patched copy, whose function the compact layout carries. The results go to
``build/checks_compact``. Every layer of the compact layout is new, so scan shift checks its
eight chains without a base to compare them with. With ``FLOORPLAN_LAYOUT=compact`` the floorplan
check and the clock figures hold the compact's own outline. The die must equal
``compact_outline`` in ``flow/compact/settings.tcl`` and stay within the die-area goal of the
locked limits, and the start utilization from the compact's own synthesis must lie within 2
points of ``compact_start_utilization`` (62.7%).

Revision 2 runs the same checks with ``make checks-rev2`` on its finished database and netlist
in ``build/crx_rev2/finish``, sign-off's SPEF in ``build/signoff/crx_rev2``, the feed points of
``signoff/crx_rev2.toml`` and its own patched copy, into ``build/checks_rev2``. Its layout is
new, so scan shift has no base to compare with, and the floorplan check holds it to the base's
targets from its own synthesis. The footprint check against revision 1's finished database
passed on r30's layout (run by hand, ``make footprint FOOTPRINT_DB=build/crx_rev2/finish/crx.odb``).

The floorplan check of the compact layout also counts the regions of the region budget, whose
geometry ``scripts/regions.tcl`` gives to both scripts. The standard cells of each region, fill
and decap left out, may fill at most 72% of its room (``compact_region_density``). At least 85%
of the logic of the latency-free units (``u_snapshot``, ``u_trace``, ``u_tag_fifo``, ``u_regs``
and ``u_apb``) must lie in the band, and at least 95% of the logic of ``u_interp_bank`` and
``u_sample_in`` east of the north row, counting the strip. Cells are given to units by
``flow/compact/units.tcl``, and a cell that is not placed fails every region item. The base's
finished database fails in compact mode on ``die_outline``, ``die_area`` and
``start_utilization`` alone, with ``FAIL die_area 1416823 um2, at most 1275140 (die_area_um2
goal)``. A copy of the compact's placement with the trace, register file, bridge, marker and
timing cells moved to the east end fails ``density_east`` at 74.5% and ``band_units`` at 55.3%,
and one with the sample registers moved into the band fails ``east_units`` at 94.5%.

The base layout is held to r18's by ``make base-digest``, which ``make signoff`` runs after the
base is rebuilt and before revision 1's ECO. It writes a canonical text of the finished
database (die, core, rows, vias, blockages, every instance with its master, place, orientation
and status, block pins, nets with their connections, every wire entry for entry and the special
wires), sorted by name, and compares the SHA-256 of each section and of each chunk of 1,000
lines with ``eco/base_layout.digest``. A missing file, an unparsed line or a section of another
length fails it. ``make base-digest-fault`` moves every instance of a copy one site (0.48 um)
east and must see the comparison fail, which it does in all 88 chunks of the instances.
The compact layout is held to r24's in the same way by ``make compact-digest`` and
``eco/compact_layout.digest``, because the speed grade shares its floorplan and placement
scripts. It passes on r24's database and on r23's, which is the same file, and its fault case
``make compact-digest-fault`` fails on r24's in all 71 chunks of the instances. Neither digest
covers the tracks, GCell grid, regions, properties or the cells' own layouts.

The 150 MHz grade must keep revision 1's footprint, so that a chip can take either macro.
``make footprint`` writes a LEF abstract of each finished database as ``make views`` does and
compares the grade's with revision 1's: the macro's ``SIZE``, ``ORIGIN``, ``CLASS`` and
``FOREIGN``, and every pin's name, direction, use and ``PORT`` rectangles by layer, the
TopMetal1 straps of ``VDD`` and ``VSS`` included. Obstructions are not compared, because the
layout inside the core is new. A statement that the parser does not know inside a pin
(``ANTENNAGATEAREA``, ``POLYGON``, ``MASK``) fails the check. ``FOOTPRINT_REF_LEF`` and
``FOOTPRINT_LEF`` compare LEF files, such as the hand-off views, instead. On r24's finished
databases revision 1 passes against itself, the base and its own hand-off abstract (249 pins,
457 shapes, 210 of them on the supply pins), and the compact layout fails on its ``SIZE`` and
248 of the 249 pins. ``make footprint-fault`` moves ``smp_i[0]`` one Metal2 track (0.48 um)
along the north edge and ``act_cmd[0]`` one Metal3 track (0.42 um) along the east edge, each in
a copy of the reference, and each copy must fail with the pin named. The grade's own checks run
it with ``CHECK_FOOTPRINT=1`` and the reference database in ``CHECK_FOOTPRINT_REF``. The check
does not see the GDS, and whether the layout's straps match its supply pins is left to the
abstract check of ``make views``.

The findings of the compact derivative's review (design review, compact derivative) are each
held by a run or a check:

=====  =============================================================================
id     test or run
=====  =============================================================================
A-1    region tables of r18 (r21) and of the trials (r22), and the floorplan check's
       region densities and unit shares in compact mode
A-2    ``make base-digest`` in the release run, and ``make base-digest-fault``
A-3    each level's own sign-off and verdict, and the compact's start utilization in
       the floorplan check
A-4    ``make views-compact``, whose check fails on revision 1's models
A-5    sign-off's die-area goal, and ``die_outline`` and ``die_area`` in the floorplan
       check
=====  =============================================================================

A level that is not signed off keeps its open items in two lists. Sign-off's own items stand in
``signoff/pending``, and the project's own checks read ``scripts/open_checks``, since sign-off
refuses a row for a check that it does not know. ``scripts/run_checks.sh`` with ``CHECK_LEVEL``
reports a listed miss as open rather than failed, and fails a listed check that passes: with
``crx_150:reset_domains`` listed, it printed ``FAIL reset_domains: passes, but
scripts/open_checks still lists crx_150:reset_domains``.

The findings of the speed grade's review and of the reading of release 1.4 (design review,
150 MHz speed grade) are held the same way:

=====  =============================================================================
id     test or run
=====  =============================================================================
F-1    the README's own form, read at each release; the tables it gave up are in the
       release notes and the integration notes
F-2    ``make signoff`` writes each step's wall time to ``build/release/times.txt``,
       and the release run's record gives them by level
F-3    the loop regions of the grade's floorplan check (``loop_loops``,
       ``loop_command``) on its placed and finished databases, and the hops of
       ``scripts/grade_paths.tcl`` in r25 and r26
S-1    the stage 6 to 7 hop lane by lane and the stage 8 to 9 hop in r25 and r26,
       and sign-off's setup at the slow corner
S-2    ``make grade-formal`` and ``make grade-formal-fault``, and the locked bench on
       the grade's RTL (``make grade-bench``) and netlist (sign-off)
S-3    the region budget of r25, and the floorplan check's region densities in
       ``crx_150`` mode
=====  =============================================================================

The ECO itself has four checks of its own, beside sign-off's equivalence, frozen and timing
checks. ``eco/functions.py`` evaluates the next-state function of every register of revision
1's netlist and of the patched RTL's netlist over 16,384 random states, with half of them
addressing the first 64 bytes of the register map. It is a screen that runs in seconds, not a
proof. On r18's netlist it fails on the five registers that revision 1 changes
(``u_apb.error_hold_reg``, ``u_apb.read_data_hold[0]_reg``, ``u_apb.read_data_hold[1]_reg``
and both flags), and it failed on the first table of joins (run r19). ``make eco1-kept``
compares the wire of every net that the ECO did not route again with r18's, entry for entry.
With its list of nets routed again cut to one name it fails and names the other 31.
``make eco1-links`` times shift hold at the fast corner on sign-off's SPEF into each used spare
flop and into the flop after it, and stops with ``no used spare flop`` on r18's database.
``eco/slack_table.py`` sets the worst slack of each kind, mode and corner of two sign-off runs
side by side, and ``eco/trace_changes.py`` times each path whose slack moved by more than 5 ps
again in both layouts and names the nets on it, clock paths and port-budget reference pins
included, whose load changed, each with the ECO nets that couple to it in the SPEF. It exits
with a failure when a change has no such net. On r20 it traces all nine changes, and with its
list of the nets routed again cut to one it leaves 15 changed nets untraced and fails.

Three more scripts hold the flow and the documents. ``make scenes-check`` times the finished
database with the flow's six scenes, on sign-off's SPEF and on the flow's own extraction, and
compares each mode's and corner's worst setup and hold with a sign-off run of the same layout,
within 10 ps. On r15 the gap is at most 1.3 ps. Given the sign-off run of r15's first layout,
which missed port skew, against r15's final database, it fails with 27.3 ps.
``make corner-figures`` gives the worst hold of each port group and the clock slew at each
corner, from sign-off's SPEF. A splice of generated tables into the README or the integration
notes stops on any placeholder left in the document, and CI scans the README, the notes and the
run records for one. The splice fails on the release 1.1 README at line 58.

The power tables of the integration notes come from ``scripts/power_table.tcl``, which classes
every cell of sign-off's per-instance power table by its connections in the final database, and
``scripts/sram_power.py``, which estimates the SRAMs' access power. Both stop on a missing file,
an unread line or a cell that the table lacks. On r12 the first gives sign-off's 62.57 mW to the
hundredth.
