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

![compact layout](runs/crx_compact.png)

**Release 1.4 (compact layout): signed off.** Release 1.4 adds a second layout of revision 1's
function, the compact layout (level `crx_compact`), in a die of 2,452.80 x 490.56 um, 84.93% of
the base's 1,416,823 um2. It has the same registers, ports and pin order as revision 1, and its
own floorplan and placement scripts and settings (`flow/compact/`). Every other stage uses the
base's scripts, which take their figures from the database. The outline was chosen from a region
budget of r18 (r21) and trial placements at 85% and 90% (r22). The release run r24 was made from
commit 3cd2d0e in a fresh clone with an empty build folder, with `make signoff
SIGNOFF_FLAGS=--record`. It rebuilt the base and held it to the committed digest of r18's layout,
built revision 1 and the compact layout, and signed off all three levels. Each level's verdict
stands apart:

| level | layout | sign-off in r24 | own checks in r24 |
|---|---|---|---|
| `crx` | release 1.2, the base | `SIGNOFF PASS`, 29 checks | 7 of 7, and the base digest |
| `crx_eco1` | release 1.3, metal revision 1 | `SIGNOFF PASS`, 31 checks | 8 of 8, `eco1-kept`, `eco1-links` |
| `crx_compact` | release 1.4, the compact layout | `SIGNOFF PASS`, 29 checks | 8 of 8, with the floorplan check in compact mode |

`make views` passes on revision 1 and `make views-compact` on the compact layout, at every port
group and corner. It is recorded in `runs/r24-release.rst` and `runs/signoff.csv`. Two layouts
are handed off, revision 1 and the compact layout, and a chip uses one of them.

Release 1.3 (metal revision 1) is release 1.2's layout with two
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
every port group and corner. It is recorded in `runs/r20-release.rst`, and r24 signed it off
again with the same figures.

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

The compact layout's targets, from its sign-off in r24, beside release 1.3's from r20. Every
target of 1.3 holds for it at the same corners, OCV and uncertainty. Its own outline replaces
the 53% start, and its die area is a goal of its own limits.

| target | specification | compact layout (r24) | release 1.3 (r20) |
|---|---|---|---|
| clock `clk`, setup | 135 MHz at the slow corner, 5% OCV, 220 ps uncertainty | met, WNS +0.048 ns (typical +1.437, fast +2.079) | met, WNS +0.036 ns |
| hold | met at every corner and mode, 50 ps uncertainty | met, +0.0073 ns worst, at the fast corner in both modes (open items) | met, +0.030 ns |
| power | at most 50.0 mW on the workload | 43.82 mW, 8.36 mW of it in 924 clock buffers | 44.66 mW, 8.52 mW in 958 |
| loop-filter update | one cycle | +0.516 ns register to register into the carrier integrator (`loop_filter_slack`) | +0.299 ns |
| latency, throughput | at most 10 cycles, four symbols per cycle | 10 on the RTL and the netlist, 4.0 symbols per cycle | the same |
| outline | 5:1, at most 1,275,140 um2 (90% of the base), aimed at 85% | 2,452.80 x 490.56 um, 1,203,246 um2 (84.93%), 5.000:1 | 2,661.60 x 532.32 um |
| pins | the base's edges and order | as the base, on shorter edges (floorplan check) | as specified |
| static IR drop | 3% per rail | 0.095% (1.14 mV) | 0.095% (1.14 mV) |
| clock slew, port skew | 150 ps at the typical corner, port registers at most 0.5 ns from the mean | 100.3 ps worst, 0.079 ns | 135.2 ps, 0.163 ns |
| `clk` insertion | mean at most 2.5 ns at the slow corner | 1.88 ns (1.60 to 2.34 ns), typical 1.19, fast 0.80 (views check) | 1.94 ns |
| clock-tree power | at most release 1.2's 8.51 mW | 8.36 mW | 8.52 mW |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| coverage, mutants | 90% of lines and branches, 85% and 70% of mutants | 100% and 99.6%, 96.7% and 85% (patched bench, the same four survivors) | 100% and 99.6%, 96.7% and 85% |
| scan | full scan with clock gating | 2,935 flops in 8 chains (411 to 86), shift checked through every chain, 22 spare flops off the chains | 2,935 flops in 8 chains |
| regions (release 1.4) | each region at most 72%, latency-free units at least 85% in the band, lanes at least 95% east | band 69.4%, east 64.5%, strip 57.8%; 90.2% in the band, 98.2% east (floorplan check) | band 54.8%, east 52.4%, strip 45.0% (r18) |

The compact layout's area figures against release 1.3's:

| figure | compact layout (r24) | release 1.3 (r20) |
|---|---|---|
| die | 1,203,246 um2 | 1,416,823 um2 |
| core | 2,432.64 x 468.72 um, 1,140,227 um2 | 2,641.44 x 510.30 um, 1,347,927 um2 |
| starting utilization | 62.7% | 52.9% |
| routed cell area | 509,554 um2 | 515,732 um2 |
| utilization after routing | 73.5% | 62.6% |
| repair and hold buffers | 5,401, 4.34 mW | 5,921, 4.78 mW |
| routed wire length | 1.548 m | 1.661 m |
| spare groups | 22 (286 cells) | 38 (494 cells) |
| power by class: scan flops, logic, clock tree, buffers | 19.16, 11.61, 8.36, 4.34 mW | 19.31, 11.71, 8.52, 4.78 mW |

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

`make views-compact` writes the same set of views for the compact layout into
`build/crx_compact/views/`, from its finished database and its own sign-off SPEF. Every LEF,
netlist, timing model and SDC names its layout in its header, because both layouts are the cell
`crx`, and the views check fails a model that names another layout. The compact layout carries
22 spare groups.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and make, with the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2` and OpenROAD-flow-scripts at `$FLOW_HOME` (its IHP platform's RC and
stream files are read at run time). `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks and case check, the placeholder scan of the documents, the reset-domain check, `signoff run --only lock,design,bench,coverage,mutants`, revision 1's patched copy with its model and case checks and `signoff run signoff/crx_eco1.toml --only lock,design,bench`, the flow through placement with its checks, and `signoff run --early` on the placed database, then the same for the compact layout (`make compact-place`, `make compact-flow-ci`, `signoff run signoff/crx_compact.toml --early`) |
| `make gds` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, the ECO stage, fill and GDS |
| `make signoff` | `make gds`, the base digest (`make base-digest`), `make eco1` and the compact layout's flow (`make compact`, beside the others), the whole `signoff run` on `crx`, `crx_eco1` and `crx_compact`, then the project's own checks on all three (`make checks`, `make checks-eco1`, `make checks-compact`), `make eco1-kept` and `make eco1-links` |
| `make compact` | the compact layout's flow into `build/crx_compact/`, from revision 1's patched copy: its own floorplan and placement (`flow/compact/`), then the base's scripts for the power grid, clock tree, routing, the ECO stage, fill and GDS. `make compact-place` and the other `compact-STAGE` targets stop at a stage, and `COMPACT_OUTLINE` and `COMPACT_BUILD` set a trial outline and folder |
| `make base-digest` | compares the finished base with `eco/base_layout.digest`, the digest of r18's layout; `make base-digest-fault` must see it fail on a copy moved by one site |
| `make compact-digest` | compares the finished compact layout with `eco/compact_layout.digest`, the digest of r24's; `make compact-digest-fault` must see it fail on a copy moved by one site |
| `make region-budget` | cell area by region and unit of `REGION_DATABASE`, and the same cells on the outlines in `REGION_OUTLINES` |
| `make congestion-map` | the global router's usage per gcell of `CONGESTION_DATABASE`, as a picture and a summary |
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
`build/crx_eco1/`, the compact layout's under `build/crx_compact/`) and reruns only when the content of its inputs changes. `THREADS` (default 4) and `BACKEND_THREADS` (default 8, clock tree,
routing and ECO) pin the thread counts, since the router's result depends on them.

The design is flat, so sign-off's flat timing across a hierarchy does not apply.

## Documents

The documents in `doc/` are the Dryas-CRX specification (bit-exact datapath and cycle timing),
the interface specification (ports, register map, requests that meet, resets), the floorplan and
clocking plan, the integration notes, the design review table and the verification summary. The
specification and the interface give revision 1 beside revision 0. `runs/` holds the run table
and a record of each run that decided something, and `runs/crx_eco1.png` draws revision 1's new
wires (yellow) and joined spares (magenta) over the layout. `runs/crx_compact.png` is the compact
layout with its clock trunk (white) and taps (cyan), and the floorplan document has a section on
it.

## Open items

Nothing is pending at any level. These are the figures that are thin, the checks that were not
run and the weaknesses found, for each release.

Compact layout (release 1.4):

- Hold at the fast corner is met by 7.3 ps (r18 and release 1.3: 30 ps), on a scan link inside
  lane 0's middle interpolator whose capture gate took two of the ECO stage's useful-skew
  buffers. The ECO stage is the base's, whose hold margin of 30 ps held before its routing pass
  (+17 ps after its repair), and it was not changed for one layout (r23).
- The plan kept the carrier path east of the north SRAM row. r18 already places the timing,
  carrier and marker loops in the band, and the compact layout does the same (80% to 92% of
  their logic), so the stage-5 to stage-6 crossing runs from the lanes into the band in both.
  Its longest register pair is 1,252 um against r18's 1,345 um (r21, r23).
- The band is the densest region, at 69.4% after routing against the check's bound of 72%.
- The latency-free units are in the band because the placer puts them there, not by a
  constraint. An inclusive placement region made the placer diverge (r22, t3), and the floorplan
  check holds the result instead.
- The spare grid at the base's pitch gives 22 groups, since the shorter core holds three grid
  rows where the base held four.
- The digests of the base and of the compact layout do not cover the tracks, GCell grid,
  regions and properties, and they name chunks by index, so one line added early in a section
  marks every later chunk.

Metal revision 1 (release 1.3) and the base (release 1.2):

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
