# Dryas-CRX

Dryas-CRX is the receive DSP of one channel of a laser terminal modem: a digital BPSK homodyne
Costas receiver between the ADC deserializer and the LDPC decoder. Each 135 MHz cycle it takes
eight I and eight Q samples (6 bits, two samples per symbol), recovers symbol timing with twelve
Farrow interpolators, steers the local-oscillator laser through a 16-bit actuator command, finds
the 64-bit attached sync marker with ranging tags, and hands four 6-bit soft symbols to the
decoder (540 Mbaud), with a flag for each timing slip. It is one flat hard macro in IHP SG13G2
with four kit SRAMs, built by our own Yosys and OpenROAD Tcl flow driven by make.

![layout](runs/crx_layout.png)

**Release 1.2: signed off.** Release 1.2 keeps the function, RTL, outline, pins, memories,
spare cells and 135 MHz clock of release 1.1 and rebuilds the clock distribution and the closure
flow around them. `clk` now runs on a trunk of large buffers from the west pin to the die
centre and an H-tree along the strip to eight column nodes, with the clock gates hung by their
size and no chains of balance buffers, so it reaches the registers about 1.94 ns after the pin at the
slow corner instead of 4.40 ns. The back-end stages time both modes at sign-off's three corners
with sign-off's own SDCs, and the ECO routes again only the nets it changes, in rounds after useful skew. The
release run r18 was made from commit 2d1c6c6 in a fresh clone with an empty build folder:
`make signoff SIGNOFF_FLAGS=--record`, then `make views` and `make integration-tables`.
It ends `SIGNOFF PASS` with all 29 checks that apply passing, the power goal of 50.0 mW among
them, and nothing pending. The project's seven own checks pass, and so does the views check at
every port group and corner. It is recorded in `runs/r18-release.rst` and `runs/signoff.csv`.

Release 1.1 (run r15, commit 32c309b) and release 1.0 (run r12, commit 0a5b1c9) each ended
`SIGNOFF PASS` with 29 checks and stay buildable from their commits. Their records are
`runs/r15-release.rst` and `runs/r12-release.rst`. A chip tree balanced for either must be
balanced again for 1.2 (integration notes, clocks).

## Targets and results

The 1.2 figures come from the release run r18 and the 1.1 figures from r15. Release 1.0's are in
`runs/r12-release.rst`.

| target | specification | release 1.2 (r18) | release 1.1 (r15) |
|---|---|---|---|
| clock `clk`, setup | 135 MHz (7.407 ns) at the slow corner, 5% OCV, 220 ps uncertainty | met, WNS +0.036 ns (typical +1.390, fast +2.045) | met, WNS +0.022 ns (typical +1.295, fast +1.990) |
| hold | met at every corner and mode, 50 ps uncertainty | met, +0.030 ns worst, at the fast corner in both modes | met, +0.0007 ns worst, at the fast corner in both modes |
| clock `pclk` | 50 MHz, asynchronous to `clk` | met, every crossing bounded and listed | met, every crossing bounded and listed |
| power | at most 50.0 mW on the workload (release 1.1) | 44.65 mW, 8.51 mW of it in 958 clock buffers (SRAMs left out, below) | 46.06 mW, 9.75 mW of it in 1,232 clock buffers (SRAMs left out, below) |
| loop-filter update | one cycle | +0.325 ns register to register into the carrier integrator (`loop_filter_slack`) | +0.083 ns register to register into the carrier integrator (`loop_filter_slack`) |
| carrier path latency | at most 10 cycles, equal on RTL and netlist | 10 on the RTL (bench `latency`) and 10 on the final netlist (`netlist_latency`) | 10 on the RTL (bench `latency`) and 10 on the final netlist (`netlist_latency`) |
| throughput | four symbols per cycle, no stalls | 4.0 symbols per cycle (bench `workload`) | 4.0 symbols per cycle (bench `workload`) |
| size | about 31,000 cells, `INTERP_ORDER` 1 to 3 | 27,834 logic cells and 2,933 registers at order 2, with 494 spare cells | 27,834 logic cells and 2,933 registers at order 2, with 494 spare cells |
| outline | 5:1 at 53% starting utilization, frozen at RTL freeze | die 2,661.60 x 532.32 um (1,416,823 um2, 5.000:1), 52.92% at the start from the frozen area, 62.6% after routing | die 2,661.60 x 532.32 um (1,416,823 um2, 5.000:1), 52.92% at the start from the frozen area, 63.7% after routing |
| pins | samples north, symbols south, actuator east, APB, clocks and scan west | as specified (floorplan check) | as specified (floorplan check) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid on Metal1, Metal5 over the SRAMs and TopMetal1 | signals on Metal2 to Metal5, grid on Metal1, Metal5 over the SRAMs and TopMetal1 |
| static IR drop | 3% per rail | 0.095% (1.14 mV) | 0.099% (1.19 mV) |
| clock slew, port skew | 150 ps at the typical corner, port registers at most 0.5 ns from the mean | 135.2 ps worst, 0.164 ns | 94.6 ps worst, 0.239 ns |
| `clk` insertion (release 1.2) | mean at the registers at most 2.5 ns at the slow corner | 1.94 ns (1.69 to 2.35 ns), typical 1.24, fast 0.83 (views check) | 4.40 ns (3.48 to 4.91 ns) |
| clock-tree power (release 1.2) | at most r15's 9.75 mW on the workload | 8.51 mW in 958 buffers, 0 to 11 levels below a port or gate | 9.75 mW in 1,232 buffers |
| flow against sign-off (release 1.2) | the ECO's worst setup and hold within 10 ps of sign-off's, each mode and corner | 4.2 ps at most (ECO against sign-off, both modes, three corners) | up to 92 ps apart, one mode |
| ECO routing (release 1.2) | at most 20 ps of slack lost to routing again | not met: 0.143 ns in the first round and 32 ps in the second, 209 nets routed again (open items) | 0.13 ns, every net routed again |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| coverage, mutants | 90% of lines and branches, 85% and 70% of mutants | 100% and 99.6%, 96.7% and 85% | 100% and 99.6%, 96.7% and 85% |
| scan | full scan, with clock gating | 2,933 flops in 8 chains, shift checked through every chain (`scan_shift`), 38 spare flops off the chains | 2,933 flops in 8 chains, shift checked through every chain (`scan_shift`), 38 spare flops off the chains |

Sign-off's power figure leaves the four SRAMs out, because the kit's SRAM Liberty gives zero
internal power. Estimated from the kit's datasheets and the workload's enables, their access
power is 0.12 mW on the workload, in which only the tag FIFO is accessed (`scripts/sram_power.py`,
integration notes). A snapshot capture or an armed trace costs far more while it runs (about
7.4 mW for each snapshot macro at 135 MHz).

Power by cell class on the workload, from sign-off's per-instance table
(`scripts/power_table.tcl`):

<!-- generated power_summary -->

<!-- Generated by scripts/power_table.tcl from build/signoff/crx/power/instances.tsv. Rerun make integration-tables to refresh it. -->

Power by cell class, run r18, from sign-off's per-instance table (35986 cells, fill left out).

| class | cells | mW | internal mW | switching mW |
|---|---|---|---|---|
| clock-tree buffers | 958 | 8.51 | 4.02 | 4.49 |
| scan flops | 2971 | 19.31 | 17.18 | 2.13 |
| combinational | 25100 | 11.71 | 4.41 | 7.30 |
| other buffers (repair, hold) | 5921 | 4.78 | 1.63 | 3.15 |
| clock gates | 75 | 0.33 | 0.27 | 0.07 |
| other sequential | 0 | 0.00 | 0.00 | 0.00 |
| SRAMs | 4 | 0.00 | 0.00 | 0.00 |
| tie and antenna cells | 957 | 0.00 | 0.00 | 0.00 |
| total | 35986 | 44.65 |  |  |

<!-- end generated power_summary -->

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
| `make ci` | the test command: model self-checks and case check, the placeholder scan of the documents, the reset-domain check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make gds` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, the ECO stage, fill and GDS |
| `make signoff` | `make gds`, the whole `signoff run`, then the project's own checks (`make checks`) |
| `make views` | the hand-off views and their check, after `make signoff` |
| `make views-fault` | the views check on a copy of one model with one pin's arcs scaled, which must fail |
| `make views-abstract-check` | the abstract's check alone on the LEF in `ABSTRACT_LEF`, which fails on the release 1.0 abstract |
| `make power-table` | power by cell class, clock buffers by size and level, and the SRAMs' estimated access power, from sign-off's report (also part of `make integration-tables`) |
| `make integration-tables` | regenerates the tables of the integration notes from the database, the views and the sign-off report |
| `make checks` | reset domains, strap feed points, scan shift through every chain, four-state reset, loop-filter slack, clock figures, netlist latency |
| `make checks-eco1` | the same checks on metal revision 1's finished database, netlist, SPEF and patched sources, with its chains against the base's and the floorplan check with its used spares, into `build/checks_eco1` |
| `make scenes-check` | the flow's worst setup and hold slack in each mode and corner against the sign-off run in `SIGNOFF_OUT` of the same layout (`SCENES_DATABASE`), on sign-off's SPEF and the flow's own extraction, within 10 ps |
| `make corner-figures` | the worst hold of each port group and the clock slew at each corner, on sign-off's SPEF (after `make signoff`) |
| `make trunk-picture` | the layout picture with the clock trunk and its taps drawn over the signal metals |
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

- Routing again only the changed nets keeps every other wire, but it does not meet the 20 ps
  asked for. The nets of resized and moved cells are routed from scratch around wires that
  stay, and come back 10 to 45 ps slower each than the sizing assumed. On r18 the first round
  lost 0.143 ns and the second 32 ps, and five other attempts, recorded in
  `runs/r18-release.rst`, lost between 40 ps and 0.264 ns. A sizing that timed its changes on
  estimated new wires would avoid it, and OpenROAD cannot mix extracted and estimated wires in
  one session. This is not a sign-off item.
- The setup margin at the slow corner stays small (+0.036 ns), on the carrier loop's longest
  path from its stage-6 products to its stage-7 integral, which crosses the strip through a
  chain of repeaters. The ECO gives it useful skew, one buffer in front of the stage-7 gate,
  and five more gates get one each. Hold is met by 30 ps at the fast corner, the ECO's margin.
- Clock-pin slew at the typical corner is 135.2 ps against the limit of 150 (r15: 94.6 ps),
  on leaf clusters behind the snapshot gate that lie along the SRAM edge.
- The flow's six scenes make it slower: the clock-tree stage takes about 4 minutes, routing 10
  and the ECO 11, and each reading of the SDCs about 40 s. Placement still times the function
  mode with the scan controls free, because repair skips a net held constant and the scan
  enable must be buffered there.
- Power recovery stopped at the clock tree and the clock gates. Power-aware downsizing of cells
  with slack to spare was not tried, since the setup margin is small.
- The timing models give one setup and hold value at each input, taken with the transition of an
  `sg13g2_buf_4`. A tool that reads only the late model of a corner sees the min clock-to-output
  late, which is optimistic for hold at the decoder.
- The bench case `count_carry` plays 2^23 valid cycles to reach the carry between the halves of
  the marker's symbol counter (41 to 56 s), so the bench's budget is 90 s a run, and the gate
  simulation of that run takes about 217 s. Four mutant survivors are argued equivalent in the
  verification summary, two of them in the read-data registers that release 1.1 gates, since the
  testbench is locked.
- The SRAMs' access energy is an estimate from the kit's datasheets, outside sign-off's figure.
  DRC density was not asked for and was not checked. The SRAMs are the kit's black boxes.
