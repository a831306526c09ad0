# Dryas-CRX

Dryas-CRX is the receive DSP of one channel of a laser terminal modem, a digital BPSK homodyne
Costas receiver that sits between the ADC deserializer and the LDPC decoder. Each 135 MHz cycle
it takes eight I and eight Q samples (6 bits, two samples per symbol), recovers symbol timing
with twelve Farrow interpolators, steers the local-oscillator laser through a 16-bit actuator
command, finds the 64-bit attached sync marker with ranging tags, and hands four 6-bit soft
symbols to the decoder (540 Mbaud), with a flag for each timing slip. It is one flat hard macro
in IHP SG13G2 with four kit SRAMs, built by our own Yosys and OpenROAD Tcl flow driven by make.

![revision 3](runs/crx_rev3.png)

Revision 3 (release 1.7), laid out at the frozen outline with the SRAMs along the north and south
edges and the datapath in the band between them.

The base (`crx`, release 1.2) is frozen, and metal revision 1 (`crx_eco1`, release 1.3) adds
the `CAR_LIMITS` register and a new `ID` to it in metal alone. Release 1.8 routes again, in
metal alone, seven nets into SRAM inputs of the base and of revision 1 that broke the kit's
antenna limit once the metal inside the SRAM is counted. The base's signed-off layout is
release 1.2's finished database with that repair (`make antenna`). The compact layout
(`crx_compact`, release 1.4) puts revision 1's function into a die of 84.93% of the base's area.
Revision 2 (`crx_rev2`, release 1.6) repaired three faults of revision 1 (a slip inside a sync
marker, a reset-skew hazard in the APB bridge and the order-3 rounding) in a new layout at the
frozen outline. Revision 3 (`crx_rev3`, release 1.7) is revision 2's function with one more
repair: a `clk` reset can no longer overwrite a snapshot or trace entry that is already written.
It is laid out again at the frozen outline. Revision 1, the compact layout and revision 3 are
handed off. A 150 MHz speed grade (`crx_150`, release 1.5) of revision 1's function on revision
1's footprint is under way.

`make signoff` builds revision 3 in place of revision 2. Revision 2's layout, digest
(`eco/rev2_layout.digest`), sign-off configuration (`signoff/crx_rev2.toml`), fault patch and
make targets (`make rev2`, `rev2-digest`, `checks-rev2`, `views-rev2`) stay in the tree outside
`make signoff` and CI, and they run at commit e80631f, where `make signoff` rebuilt and signed
off revision 2 in r31. Revision 2's patch (`eco/rev2.patch`) is still applied, as the base of
revision 3's.

## Targets and results

| target | specification | `crx`, release 1.2, base | `crx_eco1`, release 1.3, metal revision 1 | `crx_rev3`, release 1.7, revision 3 | `crx_compact`, release 1.4, compact layout | `crx_150`, release 1.5, 150 MHz grade, not signed off |
|---|---|---|---|---|---|---|
| sign-off verdict (run) | `SIGNOFF PASS` at every level | SIGNOFF PASS (r34, r35), 30 checks | SIGNOFF PASS (r34, r35), 32 checks | SIGNOFF PASS (r33, r35), 31 checks | SIGNOFF PASS (r35), 30 checks | SIGNOFF OPEN (r35), 28 checks pass, setup and clocks listed as open |
| project's own checks | all pass | 8 of 8 with the strict antenna check, the base digest, `antenna-kept` and `antenna-strict-fault` | 9 of 9, `eco1-kept`, `eco1-links` | 9 of 9, the revision 3 digest, `reset-skew` and `interp3-check` with their faults | 9 of 9, floorplan check in compact mode, and the compact digest | 9 of 10 with the footprint check, the floorplan check's loop regions listed as open |
| clock `clk`, setup | 135 MHz (7.407 ns) at the slow corner, 5% OCV, 220 ps uncertainty | WNS +0.036 ns (typical +1.390, fast +2.045) | WNS +0.036 ns (typical +1.380, fast +2.038) | WNS +0.026 ns (typical +1.355, fast +2.019) | WNS +0.048 ns (typical +1.437, fast +2.079) | WNS -1.225 ns at 6.666 ns, missed (typical +1.242, fast +1.671); best layout -0.307 ns (r28) |
| hold | met at every corner and mode, 50 ps uncertainty | +0.030 ns, fast corner | +0.030 ns, fast corner | +0.035 ns, fast corner | +0.0073 ns, fast corner | +0.023 ns, fast corner |
| power on the workload, SRAMs left out | at most 50.0 mW | 44.65 mW, 8.51 mW of it in 958 clock buffers | 44.66 mW, 8.52 mW in 958 | 45.38 mW, 8.84 mW in 986 | 43.82 mW, 8.36 mW in 924 | 53.97 mW at 150 MHz (goal 55.5 mW), 10.73 mW of it in the clock tree |
| loop-filter update | one cycle | +0.325 ns | +0.299 ns | +0.187 ns | +0.516 ns | +0.076 ns |
| carrier latency, throughput | at most 10 cycles, equal on RTL and netlist, four symbols per cycle | 10 and 10, 4.0 | 10 and 10, 4.0 | 10 and 10, 4.0 | 10 and 10, 4.0 | 10 and 10, 4.0 |
| outline | 5:1 at 53% starting utilization (compact at most 90% of the base's die) | 2,661.60 x 532.32 um, 1,416,823 um2, 52.92% at the start | the same | the base's frozen die, 53.83% at the start with revision 3's cells | 2,452.80 x 490.56 um, 1,203,246 um2, 62.7% at the start | revision 1's die, pins and straps (footprint check passes) |
| static IR drop | 3% per rail | 0.095% (1.14 mV) | 0.095% (1.14 mV) | 0.082% (0.99 mV) | 0.095% (1.14 mV) | 0.105% (1.26 mV) |
| clock-pin slew, port-register skew | 150 ps at the typical corner, 0.5 ns from the mean | 135.2 ps, 0.164 ns | 135.2 ps, 0.163 ns | 122.3 ps, 0.269 ns | 100.3 ps, 0.079 ns | 152.9 ps and 0.773 ns, both missed |
| `clk` insertion | mean at most 2.5 ns at the slow corner | 1.94 ns | 1.94 ns | 1.94 ns | 1.88 ns | 2.26 ns |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| antenna on the GDS with the SRAMs' own gates and metal (own check) | the kit's cumulative ratio of 200 on each metal, a gate up to 10% over may stand | no gate at the limit (r34) | no gate at the limit (r34) | 2 gates at 203.4, standing (r34) | 2 gates at 214.2, standing (r34) | 4 gates at up to 207.2, standing (r35) |
| coverage, mutants | 90% of lines and branches, 85% and 70% of mutants | 100% and 99.6%, 96.7% and 85% | the same, patched bench | 100% and 99.6%, 96.7% and 85%, revision 3's bench | the same, patched bench | 100% and 99.6%, 96.7% and 85%, revision 1's bench |
| scan | full scan with clock gating | 2,933 flops in 8 chains | 2,935 flops in 8 chains | 3,019 flops in 8 chains | 2,935 flops in 8 chains | 2,935 flops in 8 chains |

The figures of `crx` and `crx_eco1` are those of their own release runs (r18 and r20), whose
recorded setup, hold and power sign-off gave again after the antenna repair (r34), the
compact layout's those of r24, the grade's those of r29 (each signed off again in r31), and
revision 3's those of r32. Insertion delays are from each layout's views check, the grade's from
its own clock check. The release run r35, from commit 441fb3a in a fresh clone, rebuilt all
five levels, held release 1.2's base, the compact layout and revision 3 to their digests, and
gave the base's and revision 1's repaired layouts of r34 wire for wire. Each level's sign-off
gave its recorded figures again. The
150 MHz grade is not signed off: it misses setup, port skew and clock-pin slew, listed in
`signoff/pending`, and its floorplan check's loop regions, listed in `scripts/open_checks`. Its
targets differ from the others in a `clk` period of 6.666 ns, a power limit of 55.5 mW and
revision 1's footprint (die 2,661.60 x 532.32 um, the same pins and TopMetal1 supply straps) in
place of an outline of its own.

## Closed and open items

Closed:

- The release run r35, from commit 441fb3a in a fresh clone, rebuilt all five levels and signed
  off the base and revision 1 with their antenna repair, revision 3 and the compact layout with
  nothing pending, and the grade as listed. The project's own checks passed: 8 of 8 on the
  base, 9 of 9 on revision 1, revision 3 and the compact layout, 9 of 10 on the grade with its loop regions open as listed, and
  `eco1-kept`, `eco1-links`, `antenna-kept` and `antenna-strict-fault`.
- The rebuilt base matches the digest of release 1.2's layout (`eco/base_layout.digest`), the
  rebuilt compact layout that of release 1.4's (`eco/compact_layout.digest`), and the rebuilt
  revision 3 that of r32 (`eco/rev3_layout.digest`).
- Revision 1 changed no cell, place, pin, clock tree or TopMetal1 shape of the base, and 35,983
  nets keep the base's wires entry for entry.
- The base and revision 1 meet the kit's antenna rule with the SRAMs' own gates and metal
  counted (strict antenna check, r34). Seven nets into SRAM inputs, up to 244.3 against 200
  on release 1.2's base, are routed again on Metal2 and Metal3 in metal alone; every other
  net of the base keeps r18's wires (`make antenna-kept`), and the check fails on release
  1.2's base (`make antenna-strict-fault`).
- The grade keeps revision 1's footprint (footprint check), its RTL change is proven equivalent
  to revision 1's, and it passes the locked bench, gate simulation, equivalence, DRC, LVS, IR
  drop and its 55.5 mW power goal.
- Revision 2 (r30, r31 at commit e80631f) repairs three faults of revision 1: a marker with a
  timing slip inside it is reported at its last symbol, no reset skew can reload the APB
  bridge's holding registers, and order-3 interpolants are `4y` rounded half up. Each repair has
  a test that fails on revision 1.
- Revision 3 (r32, r33) keeps every entry of the snapshot and the trace that was written before a `clk`
  reset, whatever the skew of the reset tree, because the SRAMs' write address and data
  registers have no reset. Its test (`make reset-skew`, cases `running_trace` and
  `running_snapshot`) fails on revision 2, where entry 0 reads zero after the reset
  (`make reset-skew-fault-rev2`). Its layout passed every sign-off check in r32 but
  the record, and all eight of its own checks. It keeps revision 1's pins and supply straps
  (footprint check), so a chip can swap the two.
- The reference model now writes snapshot and trace entries at the edges at which the RTL does,
  loses the entries not yet written at a `clk` reset and loads a new `decim` at the next entry,
  so the model is bit-exact there too. Two cases of revision 2's patch, `trace_edges` and
  `snapshot_edges`, compare those edges with the RTL and fail on cases from the earlier model.
- The views of revision 1, the compact layout, revision 3 and the grade match their flat timing
  at every port group and corner.

Open:

- Revision 2's timing models differ from its flat timing at the slow corner by up to 5.4 ps
  (setup, `smp_i[44]`) and 5.8 ps (hold, `smp_i[44]` and `smp_q[42]` at 5.6 ps), against the
  views check's tolerance of 5 ps (r30). The routed pin nets of those inputs carry 43 to 49 fF
  to their first repeater, which the model puts at the pin. Those inputs should be timed from
  the netlist and SPEF, or given 6 ps more hold margin. Revision 3's models are within 1.4 ps.
- The base, revision 1, the compact layout and the grade keep the three faults that revision 2
  repairs, and every level before revision 3 can lose a snapshot or trace entry that was already
  written when a `clk` reset reaches the write address or data before the write enable.
- A read that the `clk` side serves at the very edge at which the reset reaches the register
  file can end without `apb_pslverr` and with a wrong value, in every revision.
- Revision 3's setup margin at the slow corner is +0.026 ns, thinner than revision 2's +0.096 ns,
  on the timing loop's integrator. The layout is a new run, and the ECO stage lost 46 ps of its
  repair when it routed again.
- The 150 MHz grade misses setup at the slow corner by 1.225 ns (-0.307 ns on its best layout,
  r28), port skew (0.773 ns) and clock-pin slew (152.9 ps). Placing the loops at the centre of
  the lane bank shortens the carrier's hops but spreads the lanes into the band, and the base's
  clock tree then leaves up to 1.0 ns of skew between gated branches.
- The compact layout meets hold at the fast corner by only 7.3 ps, on one scan link.
- The setup margin at the slow corner of the base and revision 1 stays small (+0.036 ns).
- The ECO stage keeps its last round rather than its best, and loses about 0.3 ns when it routes
  again at 6.666 ns.
- Release 1.2's APB bridge can end a transfer with `PSLVERR` although it took effect, when a
  one-cycle `rst_n` pulse reaches it as the transfer starts (interface specification, resets).
- The mutants and coverage of revisions 1 to 3 run in sign-off but not in CI. CI
  took 49 minutes on commit f9ea3c1, 32 of 32 steps passing, on a machine that also carried a
  sign-off run, so its time against the aim of 20 minutes was not measured alone.
- The reset-skew bench forces one order of the reset tree in zero-delay RTL, and the order-3
  unit bench runs without bubbles. The exact-edge reads of `snapshot_edges` are placed from the
  testbench's clock phases, so the case must open its run.
- CI (`.ci/run`) was not run on release 1.8's commits in this work; its last recorded run is
  32 of 32 steps on commit f9ea3c1, and release 1.8 adds the step `antenna-report`.
- The SRAMs' access power is an estimate outside sign-off's figure, and DRC density was not
  checked.
- The strict antenna check lets a gate stand up to 10% over its limit: revision 3 keeps two
  SRAM gates at 203.4, the compact layout two at 214.2 and the grade four at up to 207.2, not
  repaired. The check runs among
  each level's own checks, not in sign-off or CI, and the antenna stage's estimate, which
  decides what it routes again, lay 1.2 to 1.3 below the strict deck on the base.
- The recipes of `rev2-src` and `rev3-src`, and the per-level `checks-*` targets, repeat each
  other in the Makefile.

The release notes give each release's history, figures and open items in full.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and make, with the IHP SG13G2 PDK
(`ihp-sg13g2` under `PDK_ROOT`) and OpenROAD-flow-scripts under `FLOW_HOME`, whose IHP
platform's RC and stream files are read at run time.

| command | what it does |
|---|---|
| `make ci` | the test command, run on every landing: model and case checks, the strict antenna check's report reader on an excerpt, `signoff run --only lock,design,bench,coverage,mutants`, the patched copies of revisions 1 and 3 with their benches, revision 3's model against the cases of revisions 1 and 2 and its own repair checks, and for the base, the compact layout, the grade and revision 3 the flow through placement with its checks and `signoff run --early` |
| `make gds`, `make antenna` | the base's flow from synthesis to GDS (release 1.2's layout), and its antenna repair in metal, the base's signed-off layout |
| `make signoff` | rebuilds and signs off all five levels from a clean checkout in two lanes of pinned threads, with the digests and each level's own checks, and writes the wall times to `build/release/times.txt` (outside CI) |
| `make eco1`, `make compact`, `make rev3`, `make grade` | revision 1, the compact layout, revision 3 and the 150 MHz grade |
| `make views`, `make views-compact`, `make views-rev3`, `make views-150` | the hand-off views of revision 1, the compact layout, revision 3 and the grade, with their check, after `make signoff` |
| `make integration-tables` | regenerates the tables of the integration notes |

Every target is described in the integration notes, section Make targets.

## Documents

- Dryas-CRX specification (`doc/specification.rst`), the bit-exact datapath and cycle timing
- Dryas-CRX interface (`doc/interface.rst`), the ports, register map, requests that meet and resets
- Dryas-CRX floorplan and clocking (`doc/floorplan.rst`)
- Dryas-CRX integration notes (`doc/integration.rst`), the hand-off views, pins, power, clocks and
  every make target
- Dryas-CRX release notes (`doc/release_notes.rst`), each release with its figures and open items
- Design review (`doc/design_review.rst`) and Dryas-CRX verification (`doc/verification.rst`)
- Runs (`runs/runs.rst`), the run table, with a record of each run that decided something

The specification and the interface describe revision 3. The specification's section
Revisions says what revisions 0 to 2 lack, and the release notes give their faults.

The bit-exact model (`model/`), the testbench (`tb/`) with its cases (`tests/cases/`) and the
integration notes are handed off with the views.
