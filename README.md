# Dryas-CRX

Dryas-CRX is the receive DSP of one channel of a laser terminal modem: a digital BPSK homodyne
Costas receiver between the ADC deserializer and the LDPC decoder. Each 135 MHz cycle it takes
eight I and eight Q samples (6 bits, two samples per symbol), recovers symbol timing with twelve
Farrow interpolators, steers the local-oscillator laser through a 16-bit actuator command, finds
the 64-bit attached sync marker with ranging tags, and hands four 6-bit soft symbols to the
decoder (540 Mbaud). It is one flat hard macro in IHP SG13G2 with four kit SRAMs, built by our
own Yosys and OpenROAD Tcl flow driven by make.

![layout](runs/crx_layout.png)

**Status: not signed off.** The last whole sign-off run (r06) ends `SIGNOFF FAIL` on two items,
with 27 checks passing, DRC and LVS among them. Setup at the slow corner misses by 0.060 ns at
three endpoints, and one register's clock pin sees 155 ps of slew at the typical corner against
150 ps. Both are listed in `signoff/pending` with their causes, and an ECO on the routed database
is the next step. The RTL is frozen with the outline below.

## Targets and results

Figures come from the whole sign-off run named in the last column (`signoff run
signoff/crx.toml`, recorded in `runs/signoff.csv`) unless another source is named.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk`, setup | 135 MHz (7.407 ns), slow corner, 5% OCV, 220 ps | WNS -0.060 ns, 3 of 6,119 endpoints (typical +1.60, fast +2.17) | r06 |
| hold | met at every corner, 50 ps | +0.068 ns worst (fast corner), shift mode +0.080 ns | r06 |
| clock `pclk` | 50 MHz, asynchronous | met; crossings bounded and listed | r06 |
| loop-filter update | one cycle, slack not negative | no miss in the sign-off slack check; the project's script reads -0.134 ns (open) | r06 |
| carrier path latency | at most 10 cycles | 9 edges on RTL and on the final netlist | bench `latency`, r06 |
| throughput | four symbols per cycle, no stalls | 4.0 symbols per cycle | bench `workload` |
| size | about 31,000 cells, `INTERP_ORDER` 1 to 3 | 27,781 logic cells at order 2 (default) | r06, `runs/cellcount.rst` |
| outline | 5:1 at 53% starting utilization, frozen at RTL freeze | die 2,621.76 x 540.54 um (1,417,166 um2), core 2,601.60 x 517.86 um; 64.8% after routing | r06 |
| pins | samples north, symbols south, actuator east, APB, clocks, scan west | as specified, checked in CI | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | r06 |
| static IR drop | 3% per rail | 0.11% (1.33 mV), fed at the strap ends | r06 |
| power | (no limit) | 60.1 mW on the workload, 23.9 mW of it in the clock tree | r06 |
| clock slew | 150 ps at the typical corner | 155 ps at one pin (open) | r06 |
| DRC, LVS | clean | 0 markers, LVS clean | r06 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.6%; 93% and 90% | r06 |
| scan | full scan, eight chains | 2,895 flops in 8 chains, shift checked through every chain | `make checks` |

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 and make, with the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2` and OpenROAD-flow-scripts at `$FLOW_HOME` (its IHP platform files are read
at run time). `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks and case check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make gds` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, fill and GDS |
| `make signoff` | `make gds`, the whole `signoff run`, then the project's own checks (`make checks`) |
| `make checks` | scan shift through every chain, four-state reset, post-route loop-filter slack, clock figures, netlist latency |
| `make model` | regenerates the test cases from the reference model |
| `make cellcount` | synthesis at each interpolator order |

Each flow stage writes its database under `build/crx/STAGE/` and reruns only when the content of
its inputs changes. `THREADS` (default 4) and `BACKEND_THREADS` (default 8, routing) pin the
thread counts, since the router's result depends on them.

The design is flat, so sign-off's flat timing across a hierarchy does not apply.

## Documents

The documents in `doc/` are the Dryas-CRX specification (bit-exact datapath and cycle timing),
the interface specification (ports, register map, requests that meet, resets), the floorplan and
clocking plan, the integration notes, the design review table and the verification summary.
`runs/` holds the run table and a record of each run that decided something.

## Open items

- Setup at the slow corner (-0.060 ns) and clock slew at one pin (155 ps): an ECO on the routed
  database, which the flow does not have yet.
- The project's loop-filter script disagrees with the sign-off slack check on the integrator
  paths (-0.134 ns against no miss).
- DRC density was not asked for and was not checked. The SRAMs are the kit's black boxes.
- The latency on the final netlist comes from the project's own gate-level run of the bench.
