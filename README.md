# Picotee-ERS

Picotee-ERS is the link-retry egress shaper for one 400G port of a switch. The
block `ers_slice` takes flits of 512 bits with a 64-bit descriptor from the
queue manager on its west edge, gives each a link header with its sequence
number and sends it to the MAC on its east edge, one flit per cycle at 800 MHz
(409.6 Gb/s). A pick stage grants one of 24 shaped queues per cycle. Every
flit is kept in a 1,024-entry replay buffer of sixteen 256x128 SRAMs until the
far end acknowledges it, and a nack resends the buffer from the lost flit on.
Configuration and counters sit behind an AHB-Lite slave on the fabric clock.
The design is flat, in ASAP7, with about 50,000 cells, 16 fakeram_256x128 and
8 fakeregfile_128x64 macros.

![Routed ers_slice](doc/images/ers_slice_layout.png)

The picture shows the routed design of run 018 from its GDS, M3 to M7 only
(M3 blue, M4 red, M5 green, M6 yellow, M7 purple): the replay-buffer wall of
16 SRAMs along the south edge, where only M5 to M7 cross the macros, the pin
channels between the facing pairs, and the logic band above, where M6 carries
the flit lanes east to west. The input slots stand in a column beside the
qm\_ pins at the west edge and the output stage beside the mac\_ pins at the
east edge. The M5, M6 and M7 straps show as the regular grid. It is made by
`make picture` from the GDS.

## Targets and results

The table gives each target of the specification against the latest measured
figure. Figures come from run 018, the whole `signoff run` of fbe1a6d, built
by `make signoff THREADS=8 BACKEND_THREADS=8` from a fresh clone into an
empty build folder in one pass (`runs/018_release_signoff.rst`), unless the
row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and shift | 0 ps | +43.3 ps | run 018 |
| Hold at FF, func and shift | 0 ps | +2.9 ps | run 018 |
| Port-register skew | at most 62.5 ps | 31.5 ps at SS | run 018 |
| Clock slew at TT | 60 ps | 31.7 ps, no pin over | run 018 |
| Slew at SS | 320 ps | no pin over, worst 316.1 ps (hold18600/A) | run 018 |
| Static IR drop | at most 3% per rail, at the bump sites | VDD 1.99%, VSS 2.93% | run 018 (macro power as specified, an estimate) |
| DRC, LVS | no class beyond a stock block's | drc, lvs and routing pass | run 018 |
| Gate-level simulation | every run from every start | 24 of 24 pass on both netlists | run 018 |
| Die area | 64,100 to 64,250 um2 | 64,174 um2 (356.35 x 180.09 um) | run 018 |
| Throughput | 409.6 Gb/s | 409.6 Gb/s (`egress_gbps`, test=workload) | run 018 |
| Forward latency | at most 6 cycles | 3 cycles (test=latency) | run 018 |
| Replay latency | at most 8 cycles | 7 cycles (test=latency) | run 018 |
| Size | about 50,000 cells | 53,367 cells at synthesis, 50,259 logic cells in the layout, NUM_QUEUES 24 | run 018 |
| Outline | about 2:1 | core 352.03 x 175.77 um (2.00:1), 56.3% utilization after routing | run 018 |
| SLVT share | at most 35% of cells | 7.0% on the final netlist on the final netlist | `make own-checks`, run 018 |
| Own checks | every one passes | 8 of 8 (scan shift on both netlists, four-state reset, utilization at the floorplan and final, SLVT share, clock report, LEF abstract) | `make own-checks`, run 018 |
| Power | (reported) | 162.8 mW on the workload run, 132.2 mW of it in the macros (an estimate) | run 018 |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | run 018 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | run 018 |
| Protocol models | no error | both clean (597,824 and 2,162,932 states) | `make model` |

## Status

Release 1.0 is signed off. The whole `signoff run` of run 018 passed every
check and ended SIGNOFF FAIL only because the pending rows of clocks and
electrical covered nothing once the clock slew at TT and the slew at SS were
met. With the rows removed (b6f1929) and the run's figures recorded
(05e2c57), `signoff run --release` on the same build folder, from a clone of
05e2c57, ended SIGNOFF PASS with 29 checks passing
(`runs/018_release_signoff.rst`). A whole run of ec30eb8 from a fresh clone
(run 020) ended SIGNOFF PASS with the same setup, hold, clock slew, VSS
drop, cell area and power as run 018.
The pending list is empty.

Work toward release 1.1 recovers the hold cells and clock power that the
1.0 layout spends (7,716 hold cells, 787 um2, and 8.2 mW of clock power in
run 020). Since 1.0, main has changed the flow as follows, judged at the
clock tree and global route only (`runs/021_clock_targets_trials.rst`,
`runs/022_sdc_reference_margin.rst`). No detailed route or sign-off run of
it has finished, so the figures of the table above still come from run 018,
and 1.0 is built from its own commit.

- The header stage and the middle and east-end stations have one clock gate
  per slice group and one for the header word (b0ab0d8), and the clock-tree
  stage balances those gates to the input slots and to the register mean
  (`flow/scripts/clock_targets.tcl`).
- The scan chains are stitched again by clock leaf on the built tree, in the
  stage `cts_repair.tcl` (`flow/scripts/scan_order.tcl`), with its checks
  seen to fail on bad inputs in `tests/cases/`.
- The 30 ps of extra hold margin on the header and middle stations is off.
- Clock sinks that a macro separates from their leaf, with no sibling leaf
  to move to, take a buffer of their own (a0e89de).
- In trial D of run 021, the flow of a0e89de, the global-route stage ended
  with 2,882 hold cells against 7,716 (124 against 2,722 on scan inputs,
  497 against 2,466 at the header stage), setup at +16.2 ps, hold at
  +6.6 ps and one clock pin over 55 ps at SS.
- The stages after the tree estimate parasitics before they read the SDC
  (7e1f527), as sign-off reads its SDC after the SPEF, so that the port
  budgets' reference register is the one nearest the mean arrival on
  estimated wires (13.55 ps off it at FF on bare wires in run 020's layout,
  1.25 ps with the estimate; `make hold-estimate`,
  `runs/022_sdc_reference_margin.rst`).
- A whole `make signoff` of 7e1f527 from a fresh clone ended global route
  with 2,431 hold cells (port inputs 1,077, macro inputs 589, header stage
  398, scan inputs 107 in the shift-hold database), setup at +12.9 ps, hold
  at +9.0 ps, no overflow and one clock pin over 55 ps at SS (61.6 ps, the
  gate of the middle station's group 0). It was stopped in its detailed
  route, so it has no sign-off figure (run 022).

The RTL was frozen at 54197cc. The changes since are d8adf03 with its
assertion in e0bbf09, which answers a transfer taken in the fabric reset at
once, with the failing gate-level simulation of run 010 as its reason,
00629d9 and 269b038, which start the RTL checks only after the resets have
been seen, in simulation-only code (the synthesized netlist is unchanged),
and b0ab0d8, which gives the three wide stations a clock gate per slice
group, with the clock-tree log of the 1.0 layout as its reason.

Closed:
- Specification, interface (with the cases where two requests meet on one
  resource), design review (R1 to R39), integration notes, bus plan and
  protocol models in `doc/`. The bus plan and the integration notes give the
  figures of run 018.
- RTL of every unit at full size, 24 queues, all 16 SRAMs and 8 register files.
- Testbench: all 16 bench items pass with the three figures at or better than
  their limits, the timestamp wrap among them (R19). Coverage, mutants, every
  bench run from random starts (seeds 2, 7, 9, 10 and 14) and the proof that
  mutant 106 is equivalent (`make prove-bridge`) run in CI. Seeds 1 to 16
  passed 192 of 192 runs once (`runs/019_bench_random_seeds.rst`).
- The outline is frozen as fixed values in the floorplan (die 356.35 x
  180.09 um).
- Every check of the whole `signoff run` of run 018: setup and hold in both
  modes at every corner, clock slew and port-register skew, slew,
  static drop within 3% on both rails, gatesim on both netlists, DRC, LVS,
  routing, equivalence, crossings and the rest.
- The clock tree moves registers that a macro separates from their leaf's
  driver to a sibling leaf, and gives each macro the tree's BUFx12. Global
  route bounds every signal wire at 120 um (`runs/017_clock_leaves_trial.rst`).
- The ECO stage (`flow/scripts/eco.tcl`, on by default) mends slew, setup
  and hold misses on the routed database by threshold swaps alone, so no
  cell moves and no wire is routed again. Run 018 took hold from -0.15 to
  +2.93 ps in its own timing and the last slew miss under its limit. Its
  guards (FLW 63, FLW 65) are seen to fail on bad inputs in `tests/cases/`.
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at SS and FF,
  final netlist, SPEF at SS, TT and FF, SDC of func and shift) into
  `build/handoff`, built by `make signoff` after its run, and the own LEF
  check (`scripts/lef_check`).
- The own checks of `make own-checks`, each seen to fail on its bad input in
  `tests/cases/`.

Open:
- The header, middle and east-end stations are left to the placer: with them
  in columns too, global route did not converge (run 012).
- Release 1.1: one whole `make signoff` of the new flow from a fresh clone,
  SIGNOFF PASS and `signoff run --release` on it, with the hold cells at
  most a third of 1.0's (2,572) and the cell area, the power outside the
  macros and the clock power below 1.0's. Run 022 reached 2,431 hold cells
  at global route; no detailed route or sign-off of the new flow has
  finished. The macro-input cells (589) did not come down in the trials of
  run 021: a macro clock taken from a net near the root read well at the
  clock tree and lost its gain at global route.
- The hold repair keeps its 10 ps of margin over the SDC's uncertainty. On
  run 020's layout the sign-off extraction read register endpoints at most
  9.11 ps worse than the placement estimate (99.9th percentile 5.04 ps); a
  5 ps margin ended global route with +0.2 ps of hold (run 022). The
  global-route estimate against sign-off is not measured: the full flow
  keeps no global-route database.
- The gate of the middle station's group 0 hangs on a net of the root's
  delay chain whose far-sink buffers stand 134 um apart, and its clock pin
  read 61.6 ps of slew at SS at global route in run 022 (1.0's worst clock
  slew was 31.7 ps at TT, against 60).
- Port inputs: 1,077 hold cells in run 022. The budget starts at the
  reference register's early arrival and the input slots capture at their
  late arrival, on branches that share only the clock port, so the derate
  on about 230 ps of insertion is padded on every slot bit. Three attempts
  at an earlier slot clock (run 021) lost their gain at global route.
- Weaknesses listed in the design review: no replay timer (the far end must
  repeat its last word), counters that wrap at 2^32 (R19), shift-mode clocks
  assumed in phase from one tester source (R30), idle repeats of a nack of S
  counted in NACKS (interface, section 12), and a bridge whose stale
  acknowledge, after a synchronizer that resolves one edge late, only the
  term of mutant 106 blocks (R39, shown on a formal model outside make).

## Release 1.0

Release 1.0 is the RTL of fbe1a6d with its testbench, the constraints of
both modes, the flow from synthesis to GDS with its ECO stage, the sign-off
configuration with the specification's limits, the own checks with their
bad inputs, and the documents in `doc/`. The hand-off views are built by
`make handoff` (or `make signoff`) from a clean checkout; none is committed.
The pin order of the LEF abstract stays a proposal to the owners of the
queue manager and the MAC.

It rests on run 018 (`make signoff` in one pass from a fresh clone of
fbe1a6d, see above) and its `signoff run --release`: SIGNOFF PASS.

Known weaknesses that stay open, from the design review: no replay timer,
counters that wrap at 2^32 (R19), shift-mode clocks assumed in phase from one
tester source (R30), and the late-synchronizer case of the bridge (R39).

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command, version 1.6; only its SIGNOFF PASS signs the block off), OpenROAD with its OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module,
rumur (Debian package) for the protocol models, SymbiYosys with ABC for the
equivalence proof, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is created on first use.

The test command is `make ci`, which `.ci/run` calls. It runs the testbench, line and branch
coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the
equivalence proof of mutant 106 with its failing twin, every bench run from
random initial state at seeds 2, 7, 9, 10 and 14, the flow through placement
and scan stitching with its checks and their bad inputs (the ECO stage's
guards and the scan re-stitch's checks among them), `signoff run
--early` on the placed database and the floorplan check with its bad inputs,
and closes on a line that counts passed and failed steps.

| Target | What it does |
|---|---|
| `make bench` | the 12 testbench runs through signoff |
| `make mutants` | mutant runs through signoff |
| `make bench-random` | every bench run from random initial state (`BENCH_RANDOM_SEEDS`, 2 7 9 10 14 by default) |
| `make prove-bridge` | sby proof that mutant 106 of the AHB bridge is equivalent, and that the same term stuck at 0 is not |
| `make model` | both Murphi models (rumur), outside CI; `make model-cases` shows them failing on planted faults |
| `make synth floorplan pdn place` | flow stages, each with its checkpoint in `build/flow` |
| `make scan cts route eco finish gds` | back-end stages in `build/backend` (the clock tree in two, `4_2_tree` and `4_2_cts`), the ECO stage repairing the routed database |
| `make hold-cells` | hold cells of each back-end stage's database by endpoint group (`scripts/hold_cells.tcl`) |
| `make hold-estimate` | hold at FF of the final database under the placement estimate and under the sign-off FF extraction, and the estimate's error per register endpoint (`scripts/hold_estimate.tcl`, `scripts/hold_compare`) |
| `make views` | Liberty views of the routed block at SS and FF, one corner per session |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF abstract, Liberty, netlist, SPEF, SDC), then `scripts/lef_check` |
| `make bus-report` | stations, repeaters, layers and the setup and hold slack of every bus stage at SS and FF |
| `make picture` | the layout picture above, from the routed GDS |
| `make signoff` | every result from a clean checkout to GDS, the whole `signoff run`, the own checks and the hand-off views |

A stage is run again only when the content of its inputs changes. The thread
count is pinned (`THREADS`, 8 for the front of the flow, `BACKEND_THREADS`, 6
by default for the back end).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model of the link rules, register-file model, Murphi models |
| `flow/` | constraints by mode, Yosys and OpenROAD scripts by stage, settings |
| `scripts/` | own checks (floorplan, scan shift, four-state reset, utilization, SLVT share, clocks, LEF abstract), bus report, document figures, random-start bench, equivalence proof |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must reject |
