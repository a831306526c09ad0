# Dryas-CRX

Dryas-CRX is the receive DSP of one channel of a laser terminal modem: a digital BPSK homodyne
Costas receiver between the ADC deserializer and the LDPC decoder. Each 135 MHz cycle it takes
eight I and eight Q samples (6 bits, two samples per symbol), recovers symbol timing with twelve
Farrow interpolators, steers the local-oscillator laser through a 16-bit actuator command, finds
the 64-bit attached sync marker with ranging tags, and hands four 6-bit soft symbols to the
decoder (540 Mbaud), with a flag for each timing slip. It is one flat hard macro in IHP SG13G2
with four kit SRAMs, built by our own Yosys and OpenROAD Tcl flow driven by make.

![layout](runs/crx_layout.png)

**Status: signed off.** The last whole sign-off run (r09, `signoff run signoff/crx.toml -D
build=build/crx9 --record`) ends `SIGNOFF PASS`. All 29 checks that apply pass, DRC and LVS
among them, with nothing on the pending list. The project's own checks (`make checks`) and the
check of the hand-off views pass on the same layout. The carrier's product stage (R-3 in the
design review) came after r09, and no layout of that RTL has been built yet.

## Targets and results

Figures come from the whole sign-off run r09 (recorded in `runs/signoff.csv`) unless another
source is named.

| target | specification | measured | source |
|---|---|---|---|
| clock `clk`, setup | 135 MHz (7.407 ns), slow corner, 5% OCV, 220 ps | met; WNS +0.075 ns at the slow corner (typical +1.35, fast +2.02) | r09 |
| hold | met at every corner and mode, 50 ps | met; +0.043 ns worst, at the fast corner in both modes | r09 |
| clock `pclk` | 50 MHz, asynchronous | met; every crossing bounded and listed | r09 |
| loop-filter update | one cycle, slack not negative | +0.194 ns into the carrier integrator | r09, `make loop-filter-slack` |
| carrier path latency | at most 10 cycles | 10 edges on RTL and on the synthesized netlist (9 on r09, before R-3) | bench `latency`, `make netlist-latency` |
| throughput | four symbols per cycle, no stalls | 4.0 symbols per cycle | bench `workload` |
| size | about 31,000 cells, `INTERP_ORDER` 1 to 3 | 28,019 logic cells at order 2 (default) | r09, `runs/cellcount.rst` |
| outline | 5:1 at 53% starting utilization, frozen at RTL freeze | die 2,621.76 x 540.54 um (1,417,166 um2), core 2,601.60 x 517.86 um; 65.3% after routing | r09 |
| pins | samples north, symbols south, actuator east, APB, clocks, scan west | as specified, checked in CI | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | r09 |
| static IR drop | 3% per rail | 0.10% (1.23 mV), fed at the strap ends | r09 |
| power | (no limit) | 60.8 mW on the workload, 24.1 mW of it in the clock tree | r09 |
| clock slew | 150 ps at the typical corner | 51.2 ps worst | r09 |
| DRC, LVS | clean | 0 markers, LVS clean | r09 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.6%; 93% and 90% | r09 |
| scan | full scan, eight chains | 2,920 flops in 8 chains, shift checked through every chain, and no chain shifts with a reset pin low | `make checks` |

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 and make, with the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2` and OpenROAD-flow-scripts at `$FLOW_HOME` (its IHP platform files are read
at run time). `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks and case check, the reset-domain check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make gds` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, the ECO stage, fill and GDS |
| `make views` | the hand-off views after `make gds`: abstract LEF, a Liberty timing model for each corner, GDS, netlist, SPEF and both SDCs, with each model's clock-to-output compared with flat timing |
| `make signoff` | `make gds`, the whole `signoff run`, then the project's own checks (`make checks`) |
| `make checks` | reset domains, scan shift through every chain, four-state reset, post-route loop-filter slack, clock figures, netlist latency |
| `make model` | regenerates the test cases from the reference model |
| `make cellcount` | synthesis at each interpolator order |

Each flow stage writes its database under `build/crx/STAGE/` and reruns only when its inputs
change. `THREADS` (default 4) and `BACKEND_THREADS` (default 8, routing) pin the thread counts,
since the router's result depends on them.

The design is flat, so sign-off's flat timing across a hierarchy does not apply.

## Documents

The documents in `doc/` are the Dryas-CRX specification (bit-exact datapath and cycle timing),
the interface specification (ports, register map, requests that meet, resets), the floorplan and
clocking plan, the integration notes, the design review table and the verification summary.
`runs/` holds the run table and a record of each run that decided something.

## Open items

- The ECO stage judges clock-pin slew and setup with sign-off's corner capacitance, but not the
  capacitance and slew limits. On r10 one SRAM output ended 1.3 fF over its limit after the ECO,
  which only sign-off found. The ECO also routes the whole design again from the global routes,
  since the router could not resume from its own wires (about 30 minutes).
- The flow times with the kit's Liberty, while sign-off reads the flow scripts' platform copy,
  whose cells are about 4% faster on long paths. The flow is therefore pessimistic by about
  0.2 ns on the carrier's stage-6 paths.
- The layout r09 was routed with the flow of its commit, and its ECO and fill stages were run with
  their Makefile commands directly, so `build/crx9` holds no rerun stamps for those two stages.
  A stage's rerun stamp also includes the path of its input files, so a renamed build folder
  runs again from the first stage whose input lives in it.
- The bench case `count_carry` plays 2^23 valid cycles to reach the carry between the halves of
  the marker's symbol counter, which takes 41 to 56 s. The bench's budget is therefore 90 s a
  run, and the runs take more than sign-off's aim of 40 s together. Two mutant survivors are
  argued equivalent in the verification summary.
- DRC density was not asked for and was not checked. The SRAMs are the kit's black boxes.
- The latency on the final netlist comes from the project's own gate-level run of the bench.
