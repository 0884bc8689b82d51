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

The picture shows the routed design of run 010 from its GDS, M3 to M7 only
(M3 blue, M4 red, M5 green, M6 yellow, M7 purple): the replay-buffer wall of
16 SRAMs along the south edge, where only M5 to M7 cross the macros, the pin
channels between the facing pairs, and the logic band above, where M6 carries
the flit lanes east to west. The M5 and M6 straps show as the regular grid.
It is made by `make picture` from the GDS.

## Targets and results

The table gives each target of the specification against the latest measured
figure. Figures come from commit a9f9c81 (RTL 54197cc), whose routed database
is run 010, unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func | 0 ps | -1.3 ps on one endpoint | whole `signoff run`, run 010 |
| Hold at FF, func and shift | 0 ps | -5.4 ps at FF (5 endpoints), -15.4 ps in shift from scan_in (9 endpoints) | whole `signoff run`, run 010 |
| Port-register skew | at most 62.5 ps | 93.4 ps (405 of 1,727 port registers over) | whole `signoff run`, run 010 |
| Slew at SS | 320 ps | 1,677 pins over, worst 412 ps | whole `signoff run`, run 010 |
| Static IR drop | at most 3% per rail, at the bump sites | VDD 4.41%, VSS 5.17% | whole `signoff run`, run 010 (macro power as specified, an estimate) |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass | whole `signoff run`, run 010 |
| Throughput | 409.6 Gb/s | 409.6 Gb/s (`egress_gbps`, test=workload) | `signoff run --only lock,design,bench,coverage,mutants` at 54197cc |
| Forward latency | at most 6 cycles | 3 cycles (test=latency) | same run |
| Replay latency | at most 8 cycles | 7 cycles (test=latency) | same run |
| Size | about 50,000 cells | 53,134 cells at synthesis, NUM_QUEUES 24 | run 010 |
| Outline | about 2:1, 52% starting utilization | core 352.03 x 175.77 um (2.00:1), 51.9% at the floorplan, 53.8% after placement | run 010 |
| Layers | M1 to M7 signal, M8 and M9 power | held by `scripts/check_floorplan.tcl` | run 010 |
| SLVT share | at most 35% of cells | 7.0% on the final netlist | `make own-checks`, run 010 |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | function run at 54197cc |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | function run at 54197cc |
| Protocol models | no error | both clean (597,824 and 2,162,932 states) | `make model` |

## Status

The design is not signed off: the whole `signoff run` on the routed database
of the frozen RTL ended SIGNOFF FAIL with 21 checks passing. Every miss stands in `signoff/pending` with
its figure and cause.

The RTL is frozen at commit 54197cc. A later RTL change needs a reason from a
report, a review or a failing test.

Closed:
- Specification, interface, design review (R1 to R36), integration notes and
  protocol models in `doc/`, with the outline derived from the frozen RTL's
  synthesis in the specification, section 9.1.
- Both Murphi models run clean, and each planted fault of `make model-cases`
  is found.
- RTL of every unit at full size, 24 queues, all 16 SRAMs and 8 register files.
- Testbench: all 16 bench items pass, with the three figures at or better than
  their limits, and the directed steps of the second plan review (R32 to R36).
  Coverage (99.7% of lines, 99.2% of branches) and mutants run in CI.
- Scan on 16 chains, a clock tree from the north pin with the macros' clock
  pins on the register tree, global route without overflow (M6 over the wall at
  381 of 984 tracks), detailed route without violations, fill, GDS and Liberty
  views at SS and FF (run 010).
- The whole `signoff run` in both modes at every corner on run 010: 21 checks pass, among them equiv, crossings, structure, lvs, drc, grid, macros, power, bench, coverage and mutants, and rtl, routing and record failed only on pending rows that are removed since.
- The own checks of `make own-checks` (scan shift simulation on the
  scan-inserted and final netlists, four-state reset simulation, utilization,
  SLVT share, clock report), each seen to fail on its bad input in
  `tests/cases/`: 6 of 7 pass, and xcheck fails (below).

Open:
- Timing of run 010: setup -1.3 ps at SS on one control path, hold -5.4 ps at
  FF on 5 qm\_ inputs and -15.4 ps in shift from scan_in (shift hold is
  repaired only at placement).
- Port-register skew of 93.4 ps against 62.5 ps and clock slew at TT up to
  127.7 ps: the input slots arrive late behind their clock gates.
- 1,677 slew misses at SS behind delay cells that the fanout repair at global
  route took as buffers. The script keeps them out since e6054e9, not yet
  routed.
- Static IR drop of 4.41% on VDD and 5.17% on VSS against 3% (14.6% and 8.4%
  on the sparser mesh of run 009), worst at the metadata register files on top
  of the wall. An estimate, on the macro power of the specification.
- gatesim and the own four-state check (xcheck) fail on one RTL fault: the
  AHB bridge keeps its FAB_EARLY state through the fabric reset, so a
  power-up or unknown value of it holds ahb_hreadyout low in reset. This is
  the first change after the freeze, with that failing test as its reason.
- The port registers are not at their pins: input slots stand up to 263 um
  from the qm\_ pins and output-stage registers up to 264 um from the mac\_
  pins (`doc/bus_plan.rst`).
- An ECO stage on the routed database was tried on run 009 and failed (its
  detailed route reported 1.5 million markers), so the last violations are
  not yet fixed by ECO.
- `make signoff` was run from a clean build folder in two steps on one
  checkout (`make gds`, then `make signoff` after a commit that changed no
  flow input), not in one pass.
- Weaknesses listed in the design review: no replay timer (the far end must
  repeat its last word), a round-trip timestamp that wraps after 65,536 cycles
  and counters that wrap at 2^32 (R19, not covered by a run), shift-mode
  clocks assumed in phase from one tester source (R30), and mutant 106
  ('!ack_sync' in the bridge's idle term), which survives and may be
  equivalent since 54197cc, which is not proved.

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
| `make bus-report` | stations, repeaters, layers and stage slack of the wide buses |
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
