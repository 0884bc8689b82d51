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

The picture shows the routed design of run 013 from its GDS, M3 to M7 only
(M3 blue, M4 red, M5 green, M6 yellow, M7 purple): the replay-buffer wall of
16 SRAMs along the south edge, where only M5 to M7 cross the macros, the pin
channels between the facing pairs, and the logic band above, where M6 carries
the flit lanes east to west. The input slots stand in a column beside the
qm\_ pins at the west edge and the output stage beside the mac\_ pins at the
east edge. The M5, M6 and M7 straps show as the regular grid. It is made by
`make picture` from the GDS.

## Targets and results

The table gives each target of the specification against the latest measured
figure. Figures come from run 013, the whole `signoff run` of RTL e0bbf09,
built from a fresh clone on d07caf7 through detailed routing and finished on
a9e5253 (`runs/013_port_columns_signoff.rst`), unless the row names another
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func | 0 ps | -223.6 ps on 9 qm\_ input endpoints | run 013 |
| Hold at FF, func and shift | 0 ps | -22.7 ps on 45 endpoints, input slots to header stage | run 013 |
| Port-register skew | at most 62.5 ps | 49.7 ps at SS, 48.5 ps at FF | run 013 |
| Clock slew at TT | 60 ps | 139.6 ps on 11 pins of the middle station's branch | run 013 |
| Slew at SS | 320 ps | 28 pins over, worst 448 ps | run 013 |
| Static IR drop | at most 3% per rail, at the bump sites | VDD 1.85%, VSS 2.95% | run 013 (macro power as specified, an estimate) |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass | run 013 |
| Gate-level simulation | every run from every start | 24 of 24 pass on both netlists | run 013 |
| Die area | 64,100 to 64,250 um2 | 64,174 um2 (356.35 x 180.09 um) | run 013 |
| Throughput | 409.6 Gb/s | 409.6 Gb/s (`egress_gbps`, test=workload) | run 013 |
| Forward latency | at most 6 cycles | 3 cycles (test=latency) | run 013 |
| Replay latency | at most 8 cycles | 7 cycles (test=latency) | run 013 |
| Size | about 50,000 cells | 53,367 cells at synthesis, NUM_QUEUES 24 | run 013 |
| Outline | about 2:1 | core 352.03 x 175.77 um (2.00:1), 55.8% utilization after routing | run 013 |
| SLVT share | at most 35% of cells | 7.2% on the final netlist | `make own-checks`, run 013 |
| Own checks | every one passes | 8 of 8 (scan shift on both netlists, four-state reset, utilization at the floorplan and final, SLVT share, clock report, LEF abstract) | `make own-checks`, run 013 |
| Power | (reported) | 162.3 mW on the workload run, 132 mW of it in the macros (an estimate) | run 013 |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | run 013 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | run 013 |
| Protocol models | no error | both clean (597,824 and 2,162,932 states) | `make model` |

## Status

The design is not signed off: the whole `signoff run` of run 013 ended
SIGNOFF FAIL with 25 checks passing and three failing (slack, clocks,
electrical). Each miss stands in `signoff/pending` with its figure and cause.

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
- Port registers in columns beside their pins, port-register skew within
  limit, static drop within 3% on both rails, gatesim on both netlists, DRC,
  LVS, equivalence, crossings and the rest of the 25 passing checks (run 013).
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at SS and FF,
  final netlist, SPEF at SS, TT and FF, SDC of func and shift) into
  `build/handoff`, built by `make signoff` after its run, and the own LEF
  check (`scripts/lef_check`), which passes on run 013's abstract.
- The own checks of `make own-checks`, each seen to fail on its bad input in
  `tests/cases/`: all 8 pass on run 013.

Open:
- Setup -223.6 ps on 9 qm\_ input paths and the 28 slew misses at SS: the
  hold cells of those port paths were legalized far from the full input-slot
  column. Next: free sites beside the column for them, or delay cells as the
  port buffers.
- Hold -22.7 ps at FF on 45 endpoints from the input slots to the header
  stage, in func and shift.
- Clock slew 139.6 ps at TT on 11 pins of the middle station's gated branch.
- The ECO stage on the routed database (`make eco ECO=1`) repairs both timing
  misses in its own timing, but its detailed route diverged in both attempts
  (about 981,000 markers at 30% of its first pass, 42 GB). It is not part of
  `make` until the cause is found.
- The header, middle and east-end stations are left to the placer: with them
  in columns too, global route did not converge (run 012).
- Run 013 ran `make signoff` in one pass up to detailed routing; the ECO
  attempts brought the checkout forward, and finish to sign-off ran on
  a9e5253, which changed no input of the earlier stages.
- Weaknesses listed in the design review: no replay timer (the far end must
  repeat its last word), a round-trip timestamp that wraps after 65,536 cycles
  and counters that wrap at 2^32 (R19, not covered by a run), shift-mode
  clocks assumed in phase from one tester source (R30), and idle repeats of a
  nack of S counted in NACKS (interface, section 12). RTL assertions in
  ers_pick and ers_replay fire before reset has acted when the RTL is
  simulated from random starts (Verilator seeds 2, 9 and 10); the netlists
  carry no assertions and gatesim passes.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command, version 1.6), OpenROAD with its OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module,
rumur (Debian package) for the protocol models, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is created on first use.

The test command is `make ci`, which `.ci/run` calls. It runs the testbench, line and branch
coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement with its checks and their bad inputs, `signoff run --early`
on the placed database and the floorplan check with its bad inputs, and closes
on a line that counts passed and failed steps.

| Target | What it does |
|---|---|
| `make bench` | the 12 testbench runs through signoff |
| `make mutants` | mutant runs through signoff |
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
| `scripts/` | own checks (floorplan, scan shift, four-state reset, utilization, SLVT share, clocks, LEF abstract), bus report |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must reject |
