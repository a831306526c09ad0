# Dryas-CRX

Dryas-CRX is the receive DSP of one channel of a laser terminal modem: a digital BPSK homodyne
Costas receiver between the ADC deserializer and the LDPC decoder. Each 135 MHz cycle it takes
eight I and eight Q samples (6 bits, two samples per symbol), recovers symbol timing with twelve
Farrow interpolators, steers the local-oscillator laser through a 16-bit actuator command, finds
the 64-bit attached sync marker with ranging tags, and hands four 6-bit soft symbols to the
decoder (540 Mbaud), with a flag for each timing slip. It is one flat hard macro in IHP SG13G2
with four kit SRAMs, built by our own Yosys and OpenROAD Tcl flow driven by make.

![layout](runs/crx_layout.png)

![revision 1](runs/crx_eco1.png)

**Release 1.3 (metal revision 1): signed off.** Release 1.3 is release 1.2's layout with two
functions added in metal alone. `CAR_LIMITS` (0x00C) holds a sticky flag for each end of the
actuator command's range, set in every cycle in which the carrier loop clamps the command and
cleared by its own read, so software that polls every few milliseconds sees an excursion shorter
than a poll. `ID` reads 0x43525832, so software can tell the revisions apart. The ECO
(`eco/metal1.tcl`) joins 23 of the layout's 342 spare cells, two of them flops stitched into a
`clk` scan chain, routes only the 50 nets whose pins changed around every other wire, and keeps
all cells, places, pins, the clock tree and TopMetal1 as release 1.2 has them. The RTL, model,
bench and cases of revision 1 are a patch (`eco/rev1.patch`) that make applies to a copy, since
release 1.2's sources are frozen. The release run r20 was made from commit 9aec5ba in a fresh
clone with an empty build folder: `make signoff SIGNOFF_FLAGS=--record`, which builds and signs
off both the base and revision 1, then `make views` and the integration tables. It ends
`SIGNOFF PASS` for `crx` (29 checks) and for `crx_eco1` (31 checks, the frozen check and the
goals of zero changed cells among them), with nothing pending. The project's own checks pass on
both (seven on the base, eight on revision 1), and so does the views check of revision 1 at
every port group and corner. It is recorded in `runs/r20-release.rst` and `runs/signoff.csv`.
The layout handed off is revision 1.

Release 1.2 (run r18, commit 2d1c6c6) is revision 1's base. `make gds` still rebuilds its layout
bit for bit, and its sign-off (`signoff/crx.toml`) passes with its recorded figures. Release 1.1
(run r15, commit 32c309b) and release 1.0 (run r12, commit 0a5b1c9) each ended `SIGNOFF PASS`
with 29 checks and stay buildable from their commits. Their records are `runs/r18-release.rst`,
`runs/r15-release.rst` and `runs/r12-release.rst`. A chip tree balanced for 1.2 holds for 1.3,
and one balanced for 1.1 or 1.0 must be balanced again (integration notes, clocks).

## Targets and results

The 1.3 figures come from the release run r20 (revision 1), the 1.2 figures from r18 and the
1.1 figures from r15. Release 1.0's are in `runs/r12-release.rst`.

| target | specification | release 1.3 (r20) | release 1.2 (r18) | release 1.1 (r15) |
|---|---|---|---|---|
| clock `clk`, setup | 135 MHz (7.407 ns) at the slow corner, 5% OCV, 220 ps uncertainty | met, WNS +0.036 ns (typical +1.380, fast +2.038) | met, WNS +0.036 ns (typical +1.390, fast +2.045) | met, WNS +0.022 ns (typical +1.295, fast +1.990) |
| hold | met at every corner and mode, 50 ps uncertainty | met, +0.030 ns worst, at the fast corner in both modes | met, +0.030 ns worst, at the fast corner in both modes | met, +0.0007 ns worst, at the fast corner in both modes |
| clock `pclk` | 50 MHz, asynchronous to `clk` | met, every crossing bounded and listed | met, every crossing bounded and listed | met, every crossing bounded and listed |
| power | at most 50.0 mW on the workload (release 1.1) | 44.66 mW, 8.52 mW of it in 958 clock buffers (SRAMs left out, below) | 44.65 mW, 8.51 mW of it in 958 clock buffers | 46.06 mW, 9.75 mW of it in 1,232 clock buffers |
| loop-filter update | one cycle | +0.299 ns register to register into the carrier integrator (`loop_filter_slack`) | +0.325 ns | +0.083 ns |
| carrier path latency | at most 10 cycles, equal on RTL and netlist | 10 on the RTL (bench `latency`) and 10 on the final netlist (`netlist_latency`) | 10 and 10 | 10 and 10 |
| throughput | four symbols per cycle, no stalls | 4.0 symbols per cycle (bench `workload`) | 4.0 | 4.0 |
| size | about 31,000 cells, `INTERP_ORDER` 1 to 3 | 27,834 logic cells and 2,933 registers at order 2, with 494 spare cells of which 23 are joined | 27,834 logic cells and 2,933 registers at order 2, with 494 spare cells | the same as 1.2 |
| outline | 5:1 at 53% starting utilization, frozen at RTL freeze | die 2,661.60 x 532.32 um (1,416,823 um2, 5.000:1), 52.92% at the start, 62.6% after routing | the same | 63.7% after routing |
| pins | samples north, symbols south, actuator east, APB, clocks and scan west | as specified, unchanged from 1.2 (frozen check) | as specified (floorplan check) | as specified (floorplan check) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, new wires on Metal2 to Metal4, TopMetal1 unchanged | signals on Metal2 to Metal5, grid on Metal1, Metal5 over the SRAMs and TopMetal1 | the same as 1.2 |
| static IR drop | 3% per rail | 0.095% (1.14 mV) | 0.095% (1.14 mV) | 0.099% (1.19 mV) |
| clock slew, port skew | 150 ps at the typical corner, port registers at most 0.5 ns from the mean | 135.2 ps worst, 0.163 ns | 135.2 ps worst, 0.164 ns | 94.6 ps worst, 0.239 ns |
| `clk` insertion (release 1.2) | mean at the registers at most 2.5 ns at the slow corner | 1.94 ns (1.69 to 2.35 ns), typical 1.24, fast 0.83 (views check) | 1.94 ns (1.69 to 2.35 ns), typical 1.24, fast 0.83 (views check) | 4.40 ns (3.48 to 4.91 ns) |
| clock-tree power (release 1.2) | at most r15's 9.75 mW on the workload | 8.52 mW in 958 buffers, the tree of 1.2 | 8.51 mW in 958 buffers, 0 to 11 levels below a port or gate | 9.75 mW in 1,232 buffers |
| flow against sign-off (release 1.2) | the ECO's worst setup and hold within 10 ps of sign-off's, each mode and corner | 3.0 ps at most (the ECO's extraction against sign-off, both modes, three corners; `make scenes-check`) | 4.2 ps at most (ECO against sign-off, both modes, three corners) | up to 92 ps apart, one mode |
| ECO routing (release 1.2) | at most 20 ps of slack lost to routing again | met: the metal ECO's routing left setup at +0.0362 ns and hold at +0.0301 ns (r18 +0.0361 and +0.0301) | not met: 0.143 ns in the first round and 32 ps in the second, 209 nets routed again (open items) | 0.13 ns, every net routed again |
| metal revision (release 1.3) | no cell added, removed, resized or moved; wires of unchanged nets kept; TopMetal1, pins, clock tree kept | 0 cells added, removed, resized or moved; 35,990 nets keep r18's wires entry for entry (`eco1-kept`), 54 nets changed (50 routed again, 4 tie nets left without loads) | n/a | n/a |
| new scan links (release 1.3) | on a `clk` chain, shift hold met at the fast corner with no exception | chain 0, between flops of the spare's clock tap, shift hold +0.192 ns at the least (`eco1-links`) | n/a | n/a |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| coverage, mutants | 90% of lines and branches, 85% and 70% of mutants | 100% and 99.6%, 96.7% and 85% (patched bench) | 100% and 99.6%, 96.7% and 85% | 100% and 99.6%, 96.7% and 85% |
| scan | full scan, with clock gating | 2,935 flops in 8 chains (chain 0 of 413), shift checked through every chain (`scan_shift`), 36 spare flops off the chains | 2,933 flops in 8 chains, 38 spare flops off the chains | the same as 1.2 |

Against r18, 27 of the 36 slack figures that sign-off times for revision 1 moved by 5 ps or
less. The other nine are port budgets and the removal check of `apb_pready_reg`, and moved by 5
to 19 ps. The new wires couple to a few clock nets beside them: the stage-9 gated clock, which
launches `act_cmd`, and the `pclk` tree of the APB bridge, whose mean arrival the APB port
budgets count from. The loop-filter figure lost 27 ps to the ID decode's wire beside the
integrator's adder. `runs/r20-release.rst` traces each change to its nets.

Sign-off's power figure leaves the four SRAMs out, because the kit's SRAM Liberty gives zero
internal power. Estimated from the kit's datasheets and the workload's enables, their access
power is 0.12 mW on the workload, in which only the tag FIFO is accessed (`scripts/sram_power.py`,
integration notes). A snapshot capture or an armed trace costs far more while it runs (about
7.4 mW for each snapshot macro at 135 MHz).

Power by cell class on the workload, from sign-off's per-instance table
(`scripts/power_table.tcl`):

<!-- generated power_summary -->

<!-- Generated by scripts/power_table.tcl from build/signoff/crx_eco1/power/instances.tsv. Rerun make integration-tables to refresh it. -->

Power by cell class, run r20, from sign-off's per-instance table (35986 cells, fill left out).

| class | cells | mW | internal mW | switching mW |
|---|---|---|---|---|
| clock-tree buffers | 958 | 8.52 | 4.02 | 4.50 |
| scan flops | 2971 | 19.31 | 17.18 | 2.13 |
| combinational | 25100 | 11.71 | 4.41 | 7.30 |
| other buffers (repair, hold) | 5921 | 4.78 | 1.63 | 3.15 |
| clock gates | 75 | 0.33 | 0.27 | 0.07 |
| other sequential | 0 | 0.00 | 0.00 | 0.00 |
| SRAMs | 4 | 0.00 | 0.00 | 0.00 |
| tie and antenna cells | 957 | 0.00 | 0.00 | 0.00 |
| total | 35986 | 44.66 |  |  |

<!-- end generated power_summary -->

## Hand-off

`make views` (after `make signoff`) writes the views of revision 1's finished layout into
`build/crx_eco1/views/` (with `VIEW_BUILD=build/crx SIGNOFF_OUT=build/signoff/crx`, release 1.2's
into `build/crx/views/`): the GDS (`crx.gds`), the abstract LEF (`crx.lef`, signal pins on Metal2 and
Metal3 at the edges, the TopMetal1 straps as supply pins, obstructions over the die up to Metal5
and on TopMetal1 between the straps, each strap clear by the kit's spacing, TopMetal2 free), a late and an early Liberty timing model for each corner
(`crx_CORNER.lib`, `crx_CORNER_early.lib`) from the kit's cell Liberty that sign-off reads, the
final netlist (`crx.v`), sign-off's SPEF for each corner (`crx_CORNER.spef`) and an SDC for each
mode (`crx_func.sdc`, `crx_shift.sdc`) with the clock arrivals resolved, which reads in a plain
OpenSTA session. The views check compares every model with flat timing at each port group and
corner, within 5 ps. The bit-exact model (`model/`), the testbench (`tb/`) with its cases
(`tests/cases/`) and the integration notes (`doc/integration.rst`) are part of the hand-off. The
layout carries 38 groups of spare cells (gates, an inverter, a buffer, a mux and a scan flop
each) for fixes in metal alone, listed in the integration notes with the 23 that revision 1
joined.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and make, with the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2` and OpenROAD-flow-scripts at `$FLOW_HOME` (its IHP platform's RC and
stream files are read at run time). `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks and case check, the placeholder scan of the documents, the reset-domain check, `signoff run --only lock,design,bench,coverage,mutants`, revision 1's patched copy with its model and case checks and `signoff run signoff/crx_eco1.toml --only lock,design,bench`, the flow through placement with its checks, and `signoff run --early` on the placed database, then the same for the compact layout (`make compact-place`, `make compact-flow-ci`, `signoff run signoff/crx_compact.toml --early`) |
| `make gds` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, the ECO stage, fill and GDS |
| `make signoff` | `make gds` and `make eco1`, the whole `signoff run` on `crx` and on `crx_eco1`, then the project's own checks on both (`make checks`, `make checks-eco1`), `make eco1-kept` and `make eco1-links` |
| `make eco1` | metal revision 1: the patched copy (`make eco-src`), its synthesis, and the ECO on the base's finished database (`eco/metal1.tcl`) into `build/crx_eco1/` |
| `make eco-src` | copies the frozen RTL, model, bench and cases to `build/crx_eco1/src` and applies `eco/rev1.patch` |
| `make eco-bench` | `signoff run signoff/crx_eco1.toml --only lock,design,bench` on the patched copy |
| `make eco1-kept` | holds every net that revision 1 did not route again to the base's wires, entry for entry |
| `make eco1-links` | shift hold of the new scan links at the fast corner, on sign-off's SPEF |
| `make eco1-trace` | revision 1's worst slack in each mode and corner against the base's, with each change over 5 ps traced to the ECO's wires |
| `make eco1-spares`, `make eco1-picture` | the spare cells that revision 1 joined, and the layout picture with its new wires |
| `make views` | revision 1's hand-off views and their check, after `make signoff` |
| `make views-compact` | the compact layout's hand-off views and their check in `build/crx_compact/views`, from its finished database and its own sign-off SPEF |
| `make views-fault` | the views check on a copy of one model with one pin's arcs scaled, which must fail |
| `make views-abstract-check` | the abstract's check alone on the LEF in `ABSTRACT_LEF`, which fails on the release 1.0 abstract |
| `make power-table` | power by cell class, clock buffers by size and level, and the SRAMs' estimated access power, from sign-off's report (also part of `make integration-tables`) |
| `make integration-tables` | regenerates the tables of the integration notes from the database, the views and the sign-off report |
| `make checks` | reset domains, strap feed points, scan shift through every chain, four-state reset, loop-filter slack, clock figures, netlist latency |
| `make checks-eco1` | the same checks on metal revision 1's finished database, netlist, SPEF and patched sources, with its chains against the base's and the floorplan check with its used spares, into `build/checks_eco1` |
| `make checks-compact` | the same checks on the compact layout's finished database, netlist, SPEF and revision 1's patched sources, with the floorplan check and the clock figures held to the compact's outline, start utilization and regions, into `build/checks_compact` |
| `make scenes-check` | the flow's worst setup and hold slack in each mode and corner against the sign-off run in `SIGNOFF_OUT` of the same layout (`SCENES_DATABASE`), on sign-off's SPEF and the flow's own extraction, within 10 ps |
| `make corner-figures` | the worst hold of each port group and the clock slew at each corner, on sign-off's SPEF (after `make signoff`) |
| `make trunk-picture` | the layout picture with the clock trunk and its taps drawn over the signal metals |
| `make check-floorplan` | the floorplan check on the placed database (also in CI) |
| `make compact-check-floorplan` | the floorplan check of the compact layout on its placed database (also in CI, through `make compact-flow-ci`) |
| `make model` | regenerates the test cases from the reference model |
| `make cellcount` | synthesis at each interpolator order |

Each flow stage writes its database under `build/crx/STAGE/` (revision 1's under
`build/crx_eco1/`) and reruns only when the content of its inputs changes. `THREADS` (default 4) and `BACKEND_THREADS` (default 8, clock tree,
routing and ECO) pin the thread counts, since the router's result depends on them.

The design is flat, so sign-off's flat timing across a hierarchy does not apply.

## Documents

The documents in `doc/` are the Dryas-CRX specification (bit-exact datapath and cycle timing),
the interface specification (ports, register map, requests that meet, resets), the floorplan and
clocking plan, the integration notes, the design review table and the verification summary. The
specification and the interface give revision 1 beside revision 0. `runs/` holds the run table
and a record of each run that decided something, and `runs/crx_eco1.png` draws revision 1's new
wires (yellow) and joined spares (magenta) over the layout.

## Open items

- Release 1.2's APB bridge, frozen since, serves a transfer that its `pclk` half starts in the
  same edge at which a one-cycle `rst_n` pulse reaches it, and then ends the transfer with
  `PSLVERR`. A write or a tag pop issued there takes effect although the response says it
  failed. Revision 1's bench found it while stepping that pulse across a read of `CAR_LIMITS`,
  and the interface specification now states it (design review, metal revision 1).
- Revision 1's new wires couple to two clock nets: `u_carrier.at_low` adds 11.2 fF to the
  stage-9 gated clock, which costs `act_cmd` 18.5 ps of output setup at the slow corner (+0.174
  ns left), and `rev1_limits_clear_n` 2.9 fF to the `pclk` root. The loop-filter slack lost 27
  ps (+0.299 ns left). A first table that ran the flags beside the stage-7 logic cost the worst
  path 7 ps and was dropped (r19).
- Revision 1's mutants and coverage run in sign-off but not in CI, whose 20 minutes they would
  exceed by about 11.
- The base flow's timing ECO (release 1.2), which routes again only the changed nets, does not
  meet the 20 ps asked for. The nets of resized and moved cells are routed from scratch around wires that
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
