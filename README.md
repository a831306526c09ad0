# Dryas-CRX

Dryas-CRX is the receive DSP of one channel of a laser terminal modem: a digital BPSK homodyne
Costas receiver between the ADC deserializer and the LDPC decoder. Each 135 MHz cycle it takes
eight I and eight Q samples (6 bits, two samples per symbol), recovers symbol timing with twelve
Farrow interpolators, steers the local-oscillator laser through a 16-bit actuator command, finds
the 64-bit attached sync marker with ranging tags, and hands four 6-bit soft symbols to the
decoder (540 Mbaud), with a flag for each timing slip. It is one flat hard macro in IHP SG13G2
with four kit SRAMs, built by our own Yosys and OpenROAD Tcl flow driven by make.

![layout](runs/crx_layout.png)

**Release 1.1: signed off.** Release 1.1 is the block's first power recovery: the same function,
outline, pins, memories and 135 MHz clock as release 1.0, with a clock tree sized to its loads,
clock gates on the registers that hold most cycles, spare cells, and an abstract whose supply
straps lie clear of its obstructions. The release run r15 was made from commit 32c309b in a
fresh clone with an empty build folder: `make signoff SIGNOFF_FLAGS=--record`, then `make views`
and `make integration-tables`. It ends `SIGNOFF PASS` with all 29 checks that apply passing, the
power goal of 50.0 mW among them, and nothing pending. The project's seven own checks pass, and
so does the views check at every port group and corner. It is recorded in `runs/r15-release.rst`
and `runs/signoff.csv`.

Release 1.0 (run r12, commit 0a5b1c9) ended `SIGNOFF PASS` with 29 checks and stays buildable
from that commit. Its record is `runs/r12-release.rst`, and its figures stand beside 1.1's below.

## Targets and results

The 1.1 figures come from the release run r15, the 1.0 figures from r12.

| target | specification | release 1.1 (r15) | release 1.0 (r12) |
|---|---|---|---|
| clock `clk`, setup | 135 MHz (7.407 ns) at the slow corner, 5% OCV, 220 ps uncertainty | met, WNS +0.022 ns (typical +1.295, fast +1.990) | met, WNS +0.029 ns (typical +1.373, fast +2.043) |
| hold | met at every corner and mode, 50 ps uncertainty | met, +0.0007 ns worst, at the fast corner in both modes | met, +0.042 ns worst, at the fast corner |
| clock `pclk` | 50 MHz, asynchronous to `clk` | met, every crossing bounded and listed | the same |
| power | at most 50.0 mW on the workload (release 1.1) | 46.06 mW, 9.75 mW of it in 1,232 clock buffers (SRAMs left out, below) | 62.6 mW, 24.2 mW of it in 973 clock buffers |
| loop-filter update | one cycle | +0.083 ns register to register into the carrier integrator (`loop_filter_slack`) | +0.269 ns register to register into the carrier integrator (`loop_filter_slack`) |
| carrier path latency | at most 10 cycles, equal on RTL and netlist | 10 on the RTL (bench `latency`) and 10 on the final netlist (`netlist_latency`) | the same |
| throughput | four symbols per cycle, no stalls | 4.0 symbols per cycle (bench `workload`) | the same |
| size | about 31,000 cells, `INTERP_ORDER` 1 to 3 | 27,834 logic cells and 2,933 registers at order 2, with 494 spare cells | 27,744 logic cells and 2,930 registers |
| outline | 5:1 at 53% starting utilization, frozen at RTL freeze | die 2,661.60 x 532.32 um (1,416,823 um2, 5.000:1), 52.92% at the start from the frozen area, 63.7% after routing | the same die, 52.97% at the start and 65.1% after routing |
| pins | samples north, symbols south, actuator east, APB, clocks and scan west | as specified (floorplan check) | the same |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid on Metal1, Metal5 over the SRAMs and TopMetal1 | the same |
| static IR drop | 3% per rail | 0.099% (1.19 mV) | 0.106% (1.27 mV) |
| clock slew, port skew | 150 ps at the typical corner, port registers at most 0.5 ns from the mean | 94.6 ps worst, 0.239 ns | 136.3 ps worst, 0.211 ns |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| coverage, mutants | 90% of lines and branches, 85% and 70% of mutants | 100% and 99.6%, 96.7% and 85% | 100% and 99.6%, 100% and 90% |
| scan | full scan, with clock gating | 2,933 flops in 8 chains, shift checked through every chain (`scan_shift`), 38 spare flops off the chains | 2,930 flops in 8 chains |

Sign-off's power figure leaves the four SRAMs out, because the kit's SRAM Liberty gives zero
internal power. Estimated from the kit's datasheets and the workload's enables, their access
power is 0.12 mW on the workload, in which only the tag FIFO is accessed (`scripts/sram_power.py`,
integration notes). A snapshot capture or an armed trace costs far more while it runs (about
7.4 mW for each snapshot macro at 135 MHz).

Power by cell class on the workload, from sign-off's per-instance table
(`scripts/power_table.tcl`):

46.06 mW, 9.75 mW of it in 1,232 clock buffers (SRAMs left out, below)_TABLE

## Hand-off

`make views` (after `make signoff`) writes the views of the finished layout into
`build/crx/views/`: the GDS (`crx.gds`), the abstract LEF (`crx.lef`, signal pins on Metal2 and
Metal3 at the edges, the TopMetal1 straps as supply pins, obstructions over the die up to Metal5
and on TopMetal1 between the straps, each strap clear by the kit's spacing, TopMetal2 free), a late and an early Liberty timing model for each corner
(`crx_CORNER.lib`, `crx_CORNER_early.lib`) from the kit's cell Liberty that sign-off reads, the
final netlist (`crx.v`), sign-off's SPEF for each corner (`crx_CORNER.spef`) and an SDC for each
mode (`crx_func.sdc`, `crx_shift.sdc`) with the clock arrivals resolved, which reads in a plain
OpenSTA session. The views check compares every model with flat timing at each port group and
corner, within 5 ps. The bit-exact model (`model/`), the testbench (`tb/`) with its cases
(`tests/cases/`) and the integration notes (`doc/integration.rst`) are part of the hand-off. The
layout carries 38 groups of spare cells (gates, an inverter, a buffer, a mux and a scan flop
each) for fixes in metal alone, listed in the integration notes.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and make, with the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2` and OpenROAD-flow-scripts at `$FLOW_HOME` (its IHP platform's RC and
stream files are read at run time). `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks and case check, the reset-domain check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make gds` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, the ECO stage, fill and GDS |
| `make signoff` | `make gds`, the whole `signoff run`, then the project's own checks (`make checks`) |
| `make views` | the hand-off views and their check, after `make signoff` |
| `make views-fault` | the views check on a copy of one model with one pin's arcs scaled, which must fail |
| `make views-abstract-check` | the abstract's check alone on the LEF in `ABSTRACT_LEF`, which fails on the release 1.0 abstract |
| `make power-table` | power by cell class, clock buffers by size and level, and the SRAMs' estimated access power, from sign-off's report (also part of `make integration-tables`) |
| `make integration-tables` | regenerates the tables of the integration notes from the database, the views and the sign-off report |
| `make checks` | reset domains, strap feed points, scan shift through every chain, four-state reset, loop-filter slack, clock figures, netlist latency |
| `make scenes-check` | the flow's worst setup and hold slack in each mode and corner against the sign-off run in `SIGNOFF_OUT` of the same layout (`SCENES_DATABASE`), on sign-off's SPEF and the flow's own extraction, within 10 ps |
| `make check-floorplan` | the floorplan check on the placed database (also in CI) |
| `make model` | regenerates the test cases from the reference model |
| `make cellcount` | synthesis at each interpolator order |

Each flow stage writes its database under `build/crx/STAGE/` and reruns only when the content
of its inputs changes. `THREADS` (default 4) and `BACKEND_THREADS` (default 8, clock tree,
routing and ECO) pin the thread counts, since the router's result depends on them.

The design is flat, so sign-off's flat timing across a hierarchy does not apply.

## Documents

The documents in `doc/` are the Dryas-CRX specification (bit-exact datapath and cycle timing),
the interface specification (ports, register map, requests that meet, resets), the floorplan and
clocking plan, the integration notes, the design review table and the verification summary.
`runs/` holds the run table and a record of each run that decided something.

## Open items

- The setup margin at the slow corner stays small (+0.022 ns), on the interpolators' stage 5 and
  the loops' stages 7, where a multiply or a four-lane sum fills the cycle. The ECO sizes to
  +0.15 ns and then routes the whole design again, which cost 0.34 ns on r14's worst path, since
  the router could not resume from its own wires.
- Hold at the fast corner is met by 0.7 ps, on `smp_valid` into `u_sample_in.window_valid_reg`,
  a port register whose clock the ECO delays by four buffers to keep it within 0.5 ns of the
  port registers' mean. The 50 ps hold uncertainty stands on top of that margin, but a chip that
  drives `smp_valid` with less than the specified minimum delay of 0 ns would miss.
- The clock tree of `sg13g2_buf_4` is about 4.4 ns deep at the slow corner (mean insertion to
  the registers), against 1.94 ns on r12, so 5% OCV takes more of each cycle, and the chip must
  clock the deserializer and the decoder that much later than the block's pin. The tree builder
  leaves the gated subtrees unbalanced and some wires long, and the clock-tree stage repairs
  both with buffers of its own (repeaters, balance and useful skew). A tree with stronger
  buffers on its upper levels only would be shallower, but the builder sizes the last H-tree
  level like the root, which costs most of the saving (r13).
- Power recovery stopped at the clock tree and the clock gates. Power-aware downsizing of cells
  with slack to spare was not tried, since the setup margin is small.
- The timing models give one setup and hold value at each input, taken with the transition of an
  `sg13g2_buf_4`. A tool that reads only the late model of a corner sees the min clock-to-output
  late, which is optimistic for hold at the decoder.
- The bench case `count_carry` plays 2^23 valid cycles to reach the carry between the halves of
  the marker's symbol counter (41 to 56 s), so the bench's budget is 90 s a run, and the gate
  simulation of that run takes about 217 s. Four mutant survivors are argued equivalent in the
  verification summary, two of them in the read-data registers that release 1.1 gates, since the
  testbench is locked for this release.
- The SRAMs' access energy is an estimate from the kit's datasheets, outside sign-off's figure.
  DRC density was not asked for and was not checked. The SRAMs are the kit's black boxes.
