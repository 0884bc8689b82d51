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

The picture shows the routed design of run 016 from its GDS, M3 to M7 only
(M3 blue, M4 red, M5 green, M6 yellow, M7 purple): the replay-buffer wall of
16 SRAMs along the south edge, where only M5 to M7 cross the macros, the pin
channels between the facing pairs, and the logic band above, where M6 carries
the flit lanes east to west. The input slots stand in a column beside the
qm\_ pins at the west edge and the output stage beside the mac\_ pins at the
east edge. The M5, M6 and M7 straps show as the regular grid. It is made by
`make picture` from the GDS.

## Targets and results

The table gives each target of the specification against the latest measured
figure. Figures come from run 016, the whole `signoff run` of RTL e0bbf09,
built by `make signoff` from a fresh clone of 2487b80 into an empty build
folder in one pass, with the ECO stage of 35e77a5
(`runs/016_clock_pins_signoff.rst`), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and shift | 0 ps | +36.8 ps | run 016 |
| Hold at FF, func and shift | 0 ps | +2.6 ps | run 016 |
| Port-register skew | at most 62.5 ps | 28.4 ps at SS, 21.5 ps at FF | run 016 |
| Clock slew at TT | 60 ps | 80.9 ps on 2 pins (u_meta_store.replay_bank_q[0], [2]) | run 016 |
| Slew at SS | 320 ps | 1 pin over, 381.9 ps (place10504/A) | run 016 |
| Static IR drop | at most 3% per rail, at the bump sites | VDD 1.89%, VSS 2.87% | run 016 (macro power as specified, an estimate) |
| DRC, LVS | no class beyond a stock block's | drc, lvs and routing pass | run 016 |
| Gate-level simulation | every run from every start | 24 of 24 pass on both netlists | run 016 |
| Die area | 64,100 to 64,250 um2 | 64,174 um2 (356.35 x 180.09 um) | run 016 |
| Throughput | 409.6 Gb/s | 409.6 Gb/s (`egress_gbps`, test=workload) | run 016 |
| Forward latency | at most 6 cycles | 3 cycles (test=latency) | run 016 |
| Replay latency | at most 8 cycles | 7 cycles (test=latency) | run 016 |
| Size | about 50,000 cells | 53,367 cells at synthesis, 50,259 logic cells in the layout, NUM_QUEUES 24 | run 016 |
| Outline | about 2:1 | core 352.03 x 175.77 um (2.00:1), 56.0% utilization after routing | run 016 |
| SLVT share | at most 35% of cells | 7.0% on the final netlist | `make own-checks`, run 016 |
| Own checks | every one passes | 8 of 8 (scan shift on both netlists, four-state reset, utilization at the floorplan and final, SLVT share, clock report, LEF abstract) | `make own-checks`, run 016 |
| Power | (reported) | 162.2 mW on the workload run, 132.2 mW of it in the macros (an estimate) | run 016 |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | run 016 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | run 016 |
| Protocol models | no error | both clean (597,824 and 2,162,932 states) | `make model` |

## Status

The design is not signed off: the whole `signoff run` of run 016 ended
SIGNOFF FAIL with 25 checks passing, two open (clocks, electrical) and slack
failing only because its pending row covered nothing once setup and hold
passed; that row is removed. The two misses left stand in `signoff/pending`
with their figures and the attempts made on them.

The RTL was frozen at 54197cc. The one change since, d8adf03 with its
assertion in e0bbf09, answers a transfer taken in the fabric reset at once,
with the failing gate-level simulation of run 010 as its reason.

Closed:
- Specification, interface (with the cases where two requests meet on one
  resource), design review (R1 to R38), integration notes, bus plan and
  protocol models in `doc/`.
- RTL of every unit at full size, 24 queues, all 16 SRAMs and 8 register files.
- Testbench: all 16 bench items pass with the three figures at or better than
  their limits; coverage and mutants run in CI. Mutant 106 is equivalent by the
  argument of R38 and the assertion ack_rises_under_request, not by a proof.
- The outline is frozen as fixed values in the floorplan (die 356.35 x
  180.09 um).
- Setup and hold in both modes at every corner, port-register skew, static
  drop within 3% on both rails, gatesim on both netlists, DRC, LVS, routing,
  equivalence, crossings and the rest of the 25 passing checks (run 016).
- The ECO stage (`flow/scripts/eco.tcl`, on by default) mends slew, setup
  and hold misses on the routed database by threshold swaps alone, so no
  cell moves and no wire is routed again; run 016 took it from -2.28 to
  +2.64 ps of hold in its own timing.
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at SS and FF,
  final netlist, SPEF at SS, TT and FF, SDC of func and shift) into
  `build/handoff`, built by `make signoff` after its run, and the own LEF
  check (`scripts/lef_check`), which passes on run 016's abstract.
- The own checks of `make own-checks`, each seen to fail on its bad input in
  `tests/cases/`: all 8 pass on run 016.

Open:
- Clock slew 80.9 ps at TT against 60 ps on 2 pins of the metadata store's
  bank register (70.5 ps in run 015, 139.6 ps elsewhere in run 013).
- Slew 381.9 ps at SS against 320 ps on one pin, place10504/A (6 pins in run
  015, 28 in run 013).
- The ECO stage's guard against moved or resized cells (FLW 63) and its
  stop on an unreadable slew report (FLW 65) have not been seen to fail on a
  bad input.
- Run 016 ran the ECO stage of 35e77a5: the checkout was brought forward
  from 2487b80 during detailed routing, and 35e77a5 changes only the ECO
  stage, which no earlier stage reads.
- The bus plan and the integration notes carry the figures of run 013; they
  have not been brought to run 016.
- The header, middle and east-end stations are left to the placer: with them
  in columns too, global route did not converge (run 012).
- Weaknesses listed in the design review: no replay timer (the far end must
  repeat its last word), a round-trip timestamp that wraps after 65,536 cycles
  and counters that wrap at 2^32 (R19, not covered by a run), shift-mode
  clocks assumed in phase from one tester source (R30), and idle repeats of a
  nack of S counted in NACKS (interface, section 12). RTL assertions in
  ers_pick and ers_replay fire before reset has acted when the RTL is
  simulated from random starts (Verilator seeds 2, 9 and 10); the netlists
  carry no assertions and gatesim passes.

## Release 1.0

Release 1.0 is the RTL of e0bbf09 with its testbench, the constraints of
both modes, the flow from synthesis to GDS with its ECO stage, the sign-off
configuration with the specification's limits, the own checks with their
bad inputs, and the documents in `doc/`. The hand-off views are built by
`make handoff` (or `make signoff`) from a clean checkout; none is committed.

It rests on run 016 (`make signoff` in one pass from a fresh clone, see
above): SIGNOFF FAIL, not signed off. `signoff run --release` was not run,
since not every check passes. The release goes out from run 016's routed
database with these misses:

- clock slew at TT: 80.9 ps against 60 ps on 2 pins;
- slew at SS: 381.9 ps against 320 ps on 1 pin.

Known weaknesses that stay open, from the design review: no replay timer,
a round-trip timestamp that wraps after 65,536 cycles and counters that wrap
at 2^32 (R19), shift-mode clocks assumed in phase from one tester source
(R30), and mutant 106 held equivalent by argument and assertion only (R38).
The bus plan and the integration notes give the figures of run 013.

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
random initial state at seeds 2, 9 and 10, the flow through placement with its
checks and their bad inputs (the ECO stage's guards among them), `signoff run
--early` on the placed database and the floorplan check with its bad inputs,
and closes on a line that counts passed and failed steps.

| Target | What it does |
|---|---|
| `make bench` | the 12 testbench runs through signoff |
| `make mutants` | mutant runs through signoff |
| `make bench-random` | every bench run from random initial state (`BENCH_RANDOM_SEEDS`, 2 9 10 by default) |
| `make prove-bridge` | sby proof that mutant 106 of the AHB bridge is equivalent, and that the same term stuck at 0 is not |
| `make model` | both Murphi models (rumur), outside CI; `make model-cases` shows them failing on planted faults |
| `make synth floorplan pdn place` | flow stages, each with its checkpoint in `build/flow` |
| `make scan cts route eco finish gds` | back-end stages in `build/backend`, the ECO stage repairing the routed database |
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
