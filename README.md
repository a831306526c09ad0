# Dryas-CRX

Dryas-CRX is the receive DSP of one channel of a laser terminal modem: a digital BPSK homodyne
Costas receiver between the ADC deserializer and the LDPC decoder. Each 135 MHz cycle it takes
eight I and eight Q samples (6 bits, two samples per symbol), recovers symbol timing with twelve
Farrow interpolators, steers the local-oscillator laser through a 16-bit actuator command, finds
the 64-bit attached sync marker with ranging tags, and hands four 6-bit soft symbols to the
decoder (540 Mbaud), with a flag for each timing slip. It is one flat hard macro in IHP SG13G2
with four kit SRAMs, built by our own Yosys and OpenROAD Tcl flow driven by make.

![layout](runs/crx_layout.png)

**Release 1.0: signed off.** The release run r12 was made from commit 0a5b1c9 in a fresh clone
with an empty build folder: `make signoff SIGNOFF_FLAGS=--record` (every flow stage, the whole
`signoff run` and the project's own checks), then `make views` and `make integration-tables`.
It ends `SIGNOFF PASS` with all 29 checks that apply passing and nothing pending. The
project's seven own checks pass, and so does the views check at every port group and corner.
The run is recorded in `runs/r12-release.rst` and `runs/signoff.csv`.

## Targets and results

Every figure comes from the release run r12 (commit 0a5b1c9).

| target | specification | measured in r12 |
|---|---|---|
| clock `clk`, setup | 135 MHz (7.407 ns) at the slow corner, 5% OCV, 220 ps uncertainty | met; WNS +0.029 ns at the slow corner (typical +1.373, fast +2.043) |
| hold | met at every corner and mode, 50 ps uncertainty | met; +0.042 ns worst, at the fast corner in both modes |
| clock `pclk` | 50 MHz, asynchronous to `clk` | met; every crossing bounded and listed |
| cell Liberty | the kit's current data at every corner | the kit's current cell Liberty (0.1.4) at all three corners, in the flow, sign-off, the project's scripts and the models |
| loop-filter update | one cycle | +0.269 ns register to register into the carrier integrator at the slow corner (`loop_filter_slack`) |
| carrier path latency | at most 10 cycles, equal on RTL and netlist | 10 cycles on the RTL (bench `latency`) and 10 on the final netlist (`netlist_latency`) |
| throughput | four symbols per cycle, no stalls | 4.0 symbols per cycle (bench `workload`) |
| size | about 31,000 cells, `INTERP_ORDER` 1 to 3 | 27,744 logic cells and 2,930 registers at order 2 (default) |
| outline | 5:1 at 53% starting utilization, frozen at RTL freeze | die 2,661.60 x 532.32 um (1,416,823 um2, 5.000:1), core 2,641.44 x 510.30 um; 52.97% at the start from the frozen area, 65.1% after routing |
| pins | samples north, symbols south, actuator east, APB, clocks and scan west | as specified (floorplan check) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5; grid on Metal1, Metal5 over the SRAMs and TopMetal1 |
| static IR drop | 3% per rail | 0.106% (1.27 mV), each strap fed at its two ends |
| power | (no limit) | 62.6 mW on the workload, 24.7 mW of it in the clock tree |
| clock slew, port skew | 150 ps at the typical corner; port registers at most 0.5 ns from the mean | 136.3 ps worst; 0.211 ns |
| DRC, LVS | clean | 0 markers, LVS clean |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100% and 99.6%; 100% and 90% |
| scan | full scan, with clock gating | 2,930 flops in 8 chains, shift checked through every chain (`scan_shift`) |

## Hand-off

`make views` (after `make signoff`) writes the views of the finished layout into
`build/crx/views/`: the GDS (`crx.gds`), the abstract LEF (`crx.lef`, signal pins on Metal2 and
Metal3 at the edges, the TopMetal1 straps as supply pins, obstructions up to Metal5 and on
TopMetal1, TopMetal2 free), a late and an early Liberty timing model for each corner
(`crx_CORNER.lib`, `crx_CORNER_early.lib`) from the kit's cell Liberty that sign-off reads, the
final netlist (`crx.v`), sign-off's SPEF for each corner (`crx_CORNER.spef`) and an SDC for each
mode (`crx_func.sdc`, `crx_shift.sdc`) with the clock arrivals resolved, which reads in a plain
OpenSTA session. The views check compares every model with flat timing at each port group and
corner, within 5 ps. The bit-exact model (`model/`), the testbench (`tb/`) with its cases
(`tests/cases/`) and the integration notes (`doc/integration.rst`) are part of the hand-off.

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
| `make integration-tables` | regenerates the tables of the integration notes from the database, the views and the sign-off report |
| `make checks` | reset domains, strap feed points, scan shift through every chain, four-state reset, loop-filter slack, clock figures, netlist latency |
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

- The setup margin at the slow corner is small (+0.029 ns), on the midpoint interpolators'
  stage 5, where an 18 x 9 multiply, the offset and the rounding fill one cycle. The ECO stage
  reaches +0.121 ns by sizing and then routes the whole design again, which costs about 70 ps
  and 15 minutes, since the router could not resume from its own wires.
- The placer puts both loops' registers in the west band beside the register file, not beside
  the lanes. Holding them beside the lanes during global placement was tried on r11 and made
  timing worse, so the carrier's stage 7 is closed by the ECO's sizing instead.
- The abstract LEF obstructs TopMetal1 over the whole die, with the supply straps inside that
  obstruction. A chip tool that refuses pin shapes inside an obstruction of the same layer needs
  gaps cut around the straps.
- The timing models give one setup and hold value at each input, taken with the transition of
  an `sg13g2_buf_4`. A tool that reads only the late model of a corner sees the min
  clock-to-output late, which is optimistic for hold at the decoder.
- The bench case `count_carry` plays 2^23 valid cycles to reach the carry between the halves of
  the marker's symbol counter (41 to 56 s), so the bench's budget is 90 s a run, and the gate
  simulation of that run takes about 217 s. Two mutant survivors are argued equivalent in the
  verification summary.
- DRC density was not asked for and was not checked. The SRAMs are the kit's black boxes.
