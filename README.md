# Dryas-CRX

Dryas-CRX is the receive DSP of one channel of a laser terminal modem: a digital BPSK homodyne
Costas receiver between the ADC deserializer and the LDPC decoder. Each 135 MHz cycle it takes
eight I and eight Q samples (6 bits, two samples per symbol), recovers symbol timing with twelve
Farrow interpolators, steers the local-oscillator laser through a 16-bit actuator command, finds
the 64-bit attached sync marker with ranging tags, and hands four 6-bit soft symbols to the
decoder (540 Mbaud). It is built as one flat hard macro in IHP SG13G2 with four kit SRAMs, by our
own Yosys and OpenROAD Tcl flow driven by make.

![layout](runs/crx_layout.png)

**Status: not signed off.** The design is placed at full size; the routed layout and a whole
sign-off run are the next work. Open items are listed in `signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 135 MHz (7.407 ns), slow corner, 5% OCV, 220 ps | placed WNS -0.12 ns, TNS -0.42 ns (ideal clocks) | r02 |
| loop-filter update | one cycle, slack not negative | +0.863 ns at placement | r02 |
| carrier path latency | at most 10 cycles | 9 edges on RTL (`FIGURE latency_cycles`) | bench `latency` |
| throughput | four symbols per cycle, no stalls | 4.0 symbols per cycle (`FIGURE symbols_per_cycle`) | bench `workload` |
| size | about 31,000 cells, `INTERP_ORDER` 1 to 3 | 28,035 logic cells at order 2 (default) | `runs/cellcount.rst` |
| outline | 5:1, 53% starting utilization | core 2,601.60 x 517.86 um at 53.0% | r02 |
| routing layers | signals Metal1 to Metal5 | Metal2 to Metal5 for signals, pins Metal2 and Metal3 | r02 |
| IR drop | 3% per rail | not yet measured | |
| hold | met at the fast corner | not yet measured (needs the clock tree) | |
| DRC, LVS | clean | not yet run | |

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 and make, with the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2` and OpenROAD-flow-scripts at `$FLOW_HOME` (its IHP platform files are read
at run time). `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks and case check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database |
| `make model` | regenerates the test cases from the reference model |
| `make bench` | the testbench on the RTL, through `signoff` |
| `make flow-ci` | synthesis, floorplan, scan, power grid and placement, with the constraint, macro, supply and floorplan checks |
| `make cellcount` | synthesis at each interpolator order |

Each flow stage writes its database under `build/crx/STAGE/` and reruns only when the content of
its inputs changes. `THREADS` (default 4) pins the thread count.

## Documents

- `doc/specification.rst`: the bit-exact specification of the datapath and its cycle timing
- `doc/interface.rst`: ports, register map, requests that meet, resets
- `doc/floorplan.rst`: outline, SRAM rows, pins, power grid, clocking and scan
- `doc/design_review.rst`: the plan's review findings and the runs that cover them
- `runs/`: the run table and a record of each run that decided something

## Not yet done

- Clock tree, routing, GDS and a whole `signoff run`.
- The project's own scripts for scan shift, four-state reset, final-netlist latency and
  post-route loop-filter slack.
- The design is flat, so flat timing across a hierarchy does not apply.
