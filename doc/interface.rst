Dryas-CRX interface
===================

This is what the modem's top level sees of Dryas-CRX: its ports, the APB register map and the
outcome of every pair of requests that can meet on one register or memory. The arithmetic behind
the data ports is in the Dryas-CRX specification.

Ports
-----

=====================  ===  =====  =====================================================  =====
port                   dir  width  function                                               edge
=====================  ===  =====  =====================================================  =====
``clk``                in   1      symbol-block clock, 135 MHz                            west
``pclk``               in   1      APB clock, 50 MHz, asynchronous to ``clk``             west
``rst_n``              in   1      ``clk``-domain reset, active low, asynchronous         west
``presetn``            in   1      APB reset, active low, asynchronous                    west
``smp_i``              in   48     eight I samples, sample 0 in bits 5:0, earliest        north
``smp_q``              in   48     eight Q samples, same order                            north
``smp_valid``          in   1      the samples of this cycle are valid                    north
``sym_data``           out  24     four soft symbols, lane 0 in bits 5:0, earliest,       south
                                   polarity already corrected
``sym_valid``          out  1      ``sym_data`` holds four new symbols                    south
``sym_slip``           out  2      lane 0 is a repeat (bit 0) or follows a drop (bit 1)   south
``sym_mark``           out  1      a marker ends in this output cycle                     south
``sym_mark_lane``      out  2      lane of the marker's last symbol                       south
``sym_mark_inv``       out  1      the marker was found inverted (status only)            south
``act_cmd``            out  16     laser actuator command, two's complement               east
``apb_psel``           in   1      APB3 select                                            west
``apb_penable``        in   1      APB3 enable                                            west
``apb_pwrite``         in   1      APB3 direction, 1 for a write                          west
``apb_paddr``          in   12     APB3 byte address                                      west
``apb_pwdata``         in   32     APB3 write data                                        west
``apb_prdata``         out  32     APB3 read data                                         west
``apb_pready``         out  1      APB3 ready                                             west
``apb_pslverr``        out  1      APB3 error                                             west
``scan_en``            in   1      scan shift enable, clock-gate test enable              west
``scan_mode``          in   1      scan test mode                                         west
``scan_in``            in   8      scan chain inputs                                      west
``scan_out``           out  8      scan chain outputs                                     west
=====================  ===  =====  =====================================================  =====

Every data port is registered directly behind its pin, so the sample ports are sampled and the
output ports change only at a ``clk`` rising edge, and the APB ports at a ``pclk`` rising edge.
There is no back-pressure. The function mode port budgets are those of the Dryas-CRX
requirements, Targets.

The far transmitter sets the symbol rate, so the timing loop slips by one symbol whenever the
NCO phase leaves its range. At 10 ppm that happens thousands of times a second, mostly inside
codewords. ``sym_slip`` marks the output cycle in which the slip shows, so the decoder can keep
its codeword alignment:

- With bit 0 set, lane 0 repeats lane 3 of the previous valid output cycle, and the decoder
  deletes lane 0.
- With bit 1 set, one symbol was lost between lane 3 of the previous valid output cycle and
  lane 0, and the decoder inserts one erasure ahead of lane 0.

The marker correlator searches the symbols as the decoder keeps them after these two rules, so
a marker with a slip inside it is still reported at its last symbol.

The cycle timing of the flag is given in the Dryas-CRX specification, sections NCO and
interpolation controller and Output port timing. Note that the symbol count in the ranging tags
counts symbols as they leave the block, repeats included and dropped symbols left out.

The symbol ports hand the decoder data that is ready to use. The block inverts ``sym_data``
itself from the symbol after an inverted marker on, including the later lanes of the marker's
own cycle, so the decoder must not invert it again when ``sym_mark_inv`` is 1. The codeword
starts with the first symbol that the decoder keeps after the lane given by ``sym_mark_lane``.
When that lane is 3, it lies in the next cycle with ``sym_valid`` high. The Dryas-CRX
specification, section Soft symbols and marker, gives an example.

APB transfers
-------------

The block is an APB3 completer with 32-bit data and byte addresses. Only word-aligned
addresses are decoded (``apb_paddr[1:0]`` is ignored). Every transfer is handed to the ``clk``
domain through a four-phase request and acknowledge handshake and is carried out there exactly
once, in order. The request and the acknowledge each cross two flip-flops, so the ``clk`` side
carries out a transfer at the third ``clk`` edge after its setup edge at the earliest.
``apb_pready`` therefore stays low for several ``pclk`` cycles, three or four for an isolated
access and up to six for back-to-back transfers, in which the setup phase follows the end of the
previous transfer at once. A tag pop that waits for tag writes can take longer. ``apb_prdata`` is
defined only in the cycle in which ``apb_pready`` is high in the access phase of a read, and
``apb_pslverr`` only in a cycle in which ``apb_pready`` is high.

A transfer ends with ``apb_pslverr`` high, read data zero and no effect when:

- the address is not in the map below;
- it writes a read-only register;
- it reads snapshot data during a capture, or trace data while the trace is armed;
- it pops the tag FIFO while the FIFO is empty;
- the ``clk`` domain is in reset (section Resets).

A write to a configuration register takes effect in every unit before the transfer ends on APB.
The datapath may see the new value on any valid cycle in flight at that time, so a user who
needs a clean change writes while ``smp_valid`` is low and the pipeline is empty (ten cycles).

Register map
------------

Fields not listed read as zero and ignore writes. RW registers read back what was written, and
the 28-bit limits read with bits 31:28 zero. A write to ``TAG_DATA0`` is a write to a read-only
register and does not pop. Metal revision 1 adds ``CAR_LIMITS``, and each revision has its own
value of ``ID``, so software can tell them apart. In revision 0, offset 0x00C is not in the map.

======  ===============  ====  ==============================================================
offset  register         type  fields (reset value)
======  ===============  ====  ==============================================================
0x000   ``ID``           RO    [31:0] ``0x43525831`` in revision 0, ``0x43525832`` in
                               revision 1, ``0x43525833`` in revision 2, ``0x43525834``
                               in revision 3
0x004   ``CTRL``         WO    [0] snapshot trigger, [1] trace arm; write 1 to act, reads 0
0x008   ``STATUS``       RO    [0] snapshot capturing, [1] snapshot frozen, [2] trace armed,
                               [3] trace frozen, [4] tag FIFO empty (1), [5] tag FIFO full,
                               [16:8] tag FIFO level
0x00C   ``CAR_LIMITS``   RO    from revision 1, cleared by a read: [0] ``high_seen`` (0),
                               [1] ``low_seen`` (0)
0x010   ``CAR_GAIN``     RW    [3:0] ``kp`` (8), [11:8] ``ki`` (2)
0x014   ``CAR_LIM_HI``   RW    [27:0] ``lim_hi``, signed (``0x7FFFFFF``)
0x018   ``CAR_LIM_LO``   RW    [27:0] ``lim_lo``, signed (``0x8000000``)
0x01C   ``CAR_INTEG``    RO    [31:0] carrier integrator ``I``, sign-extended
0x020   ``TIM_GAIN``     RW    [3:0] ``kp_t`` (12), [11:8] ``ki_t`` (5)
0x024   ``TIM_INTEG``    RO    [31:0] timing integrator ``T``, sign-extended
0x028   ``TIM_PHASE``    RO    [17:0] NCO phase ``P`` (``0x20000``)
0x02C   ``TIM_SLIPS``    RO    [15:0] slips with a repeated symbol, [31:16] slips with a
                               dropped symbol; both wrap
0x030   ``MARK_THRESH``  RW    [4:0] Hamming threshold ``thr`` (8)
0x034   ``MARK_COUNT``   RO    [15:0] markers found, [31:16] extra hits; both wrap
0x038   ``TAG_DROPPED``  RO    [15:0] tags dropped at a full FIFO; wraps
0x040   ``TAG_DATA0``    RO    pops the FIFO head, returns tag bits 31:0
0x044   ``TAG_DATA1``    RO    bits 63:32 of the last popped tag (0)
0x050   ``SNAP_INDEX``   RW    [7:0] snapshot entry to read (0)
0x054   ``SNAP_DATA0``   RO    entry bits 31:0
0x058   ``SNAP_DATA1``   RO    entry bits 63:32
0x05C   ``SNAP_DATA2``   RO    entry bits 95:64, then ``SNAP_INDEX`` increments (wraps)
0x060   ``TRACE_CTRL``   RW    [7:0] ``decim`` (0)
0x064   ``TRACE_INDEX``  RW    [7:0] trace entry to read (0)
0x068   ``TRACE_DATA0``  RO    entry bits 31:0
0x06C   ``TRACE_DATA1``  RO    entry bits 63:32, then ``TRACE_INDEX`` increments (wraps)
======  ===============  ====  ==============================================================

``STATUS`` bit 1 is set when a capture has completed and no other is running, and bit 3 likewise
for the trace. Snapshot and trace data are read from the SRAM at the moment of the access, so
entries that were never written since power-up read whatever the SRAM holds.

``CAR_LIMITS`` tells the control software that the carrier loop has driven the laser actuator
to the end of its range since the last poll, so that it can re-centre the laser's coarse
temperature tuning. ``high_seen`` is set in every ``clk`` cycle in which the command on
``act_cmd`` is clamped to 0x7FFF, and ``low_seen`` in every cycle in which it is clamped to
0x8000. These are the cycles in which the carrier integrator is held (the ``sat_hi`` and
``sat_lo`` flags of the Dryas-CRX specification, section Carrier recovery). Because
``act_cmd`` holds between valid cycles, a flag keeps being set while a clamped command stays on
the port. Note that a command that reaches 0x7FFF or 0x8000 exactly without a clamp sets
nothing.

A read returns both flags as they stand when the ``clk`` side carries it out and clears them
in the same cycle, so the value returned and the clear are one event. A flag whose condition
holds in that cycle stays set, so an excursion is reported by exactly one read, even one that
lasts a single cycle. For example, software reads 1, the command clamps again in the three
cycles that follow, and the next poll reads 1 again. Only a read of ``CAR_LIMITS`` clears the
flags. A write to it is refused like every write to a read-only register, and ``STATUS`` reads
leave the flags alone, so a program that polls ``STATUS`` for the tag FIFO can't clear them.

Requests that meet
------------------

================================================  ==============================================
case                                              outcome
================================================  ==============================================
tag pop and tag write in the same cycle           the write goes first; the pop is served in the
                                                  first cycle without a write
pop requested while a tag arrives                 emptiness is judged when the pop is served
tag arrives at a full FIFO                        dropped, ``TAG_DROPPED`` counts it, no effect
                                                  on a waiting pop
snapshot trigger during a capture                 ignored
trace arm while armed                             ignored
snapshot or trace read during its capture         ``apb_pslverr``, no effect, index unchanged
counter read while it counts                      the value at the moment of the access; the
                                                  order is free. Each counter (``MARK_COUNT``,
                                                  ``TIM_SLIPS``, ``TAG_DROPPED``) counts its
                                                  event at some stage between the one that finds
                                                  it and stage 10.
configuration write with valid cycles in flight   the order is free (see APB transfers)
write to ``SNAP_INDEX`` or ``TRACE_INDEX``        the new index wins; it is never incremented by
                                                  that same transfer
``CAR_LIMITS`` read while the command is clamped  the read returns the flags as they stood
                                                  before that cycle, and the flag stays set
served ``CAR_LIMITS`` read lost to ``presetn``    the flags that the read cleared are lost, as a
                                                  popped tag is
write to ``CAR_LIMITS``                           ``apb_pslverr``, no flag cleared
================================================  ==============================================

Resets
------

Each reset can be asserted alone, at any time, with traffic on every port.

``rst_n`` alone. The ``clk`` domain returns to its reset values: pipeline valid bits, loops,
counters, configuration, FIFO pointers, capture and trace state, and from revision 1 both
``CAR_LIMITS`` flags. Outputs ``act_cmd``,
``sym_*`` go to zero while it is held. SRAM contents are kept. A capture or trace that is
running loses only the entries not yet written, and from revision 3 the entries already written
read back unchanged whatever the skew of the reset tree. The APB side stays up. The
``pclk`` half learns of the reset through a flag that the ``clk`` domain sets and that ``pclk``
samples through two flip-flops, so the ``pclk`` half sees it from the second ``pclk`` edge after
the pin falls and changes state only on its own clock edges. From then on, a transfer already
handed to the ``clk`` side ends at once with ``apb_pslverr``, and a transfer not yet handed over
waits seven ``pclk`` cycles for the reset to end and then ends with ``apb_pslverr``. Either way
it has no effect, so a transfer issued while ``rst_n`` is held ends within ten ``pclk`` cycles
of its setup edge. The one exception is a transfer that the ``clk`` side had already carried out
before the reset. It keeps its effect, and it ends with ``apb_pslverr`` unless its acknowledge
had already reached the ``pclk`` side.

After ``rst_n`` rises, the flag clears once the ``pclk`` side has acknowledged it, and the
``pclk`` side sees the release about five ``pclk`` cycles after the pin. A transfer begun in
the first ``pclk`` cycle after the release waits for it within its seven-cycle allowance and is
then carried out normally. The ``clk`` side serves a request only once it has seen the request
line low, so a request left over from before the reset is never served.

Note that this needs a pulse that the ``pclk`` side has seen. After a pulse shorter than about
three ``pclk`` cycles, a transfer can start before the flag reaches the ``pclk`` side. The
``clk`` side, already out of reset, then carries it out, while the ``pclk`` side ends it with
``apb_pslverr`` once the flag arrives. Such a transfer keeps its effect. For example, a read of
``CAR_LIMITS`` issued in the first ``pclk`` cycle after a one-cycle ``rst_n`` pulse returns 0,
with or without ``apb_pslverr``, and the flags are clear either way.

``presetn`` alone. The ``pclk`` half of the bridge resets, with ``apb_pready`` and
``apb_pslverr`` low. The ``clk`` half learns of it through a flag in the same way and clears
itself synchronously. It drops an access that it has not yet carried out and clears its
acknowledge. A tag pop that was waiting for a tag is dropped, so no tag is lost. After the
release, the ``pclk`` half starts no transfer until the ``clk`` half has seen the flag and the
flag has cleared, so a transfer in the first ``pclk`` cycle after the release is carried out
normally, with up to seven more wait states than usual. The datapath, all configuration and the
``CAR_LIMITS`` flags are untouched. The only flags lost are those cleared by a ``CAR_LIMITS``
read that the ``clk`` half had already carried out when ``presetn`` withdrew its response.

An access that the ``clk`` side has already carried out when a reset arrives keeps its effect.
