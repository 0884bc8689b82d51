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

![Placed ers_slice](doc/images/ers_slice_layout.png)

The picture shows the placed design of run 006: the replay-buffer wall of 16
SRAMs along the south edge in facing pairs around their pin channels, the gate
for the AHB and scan pins between slice groups 1 and 2, the eight metadata
register files in pairs on top of the wall, and the cell density of the logic
band, where the pick stage of the 24 queues fills the west and middle. It is
made by `make picture` from the placed database.

## Targets and results

The table gives each target of the specification against the latest measured
figure. Figures come from commit 6f7fba4 (RTL e86434f) unless the run names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, func setup | 800 MHz; placed WNS of at least -62 ps | +62.1 ps (ideal clocks, 5% OCV, 40 ps uncertainty) | run 006 |
| Shift setup at SS | 100 MHz | +1177.2 ps | run 006 |
| Setup and hold at sign-off | 0 ps | setup -4.2 ps at SS (1 endpoint), hold -7.3 ps at FF, -70.3 ps in shift | whole signoff run on backend_2 (RTL 87bf2dc) |
| Throughput | 409.6 Gb/s | 409.6 Gb/s (`FIGURE egress_gbps`, test=workload) | `make bench` at e86434f |
| Forward latency | at most 6 cycles | 3 cycles (test=latency) | `make bench` at e86434f |
| Replay latency | at most 8 cycles | 7 cycles (test=latency) | `make bench` at e86434f |
| Size | about 50,000 cells | 50,281 logic cells, 53,444 cells, NUM_QUEUES 24 | runs 001 and 006 |
| Outline | about 2:1, 52% starting utilization | core 352.46 x 175.77 um (2.01:1), sized for 52%, 53.9% after placement | run 006 |
| Layers | M1 to M7 signal, M8 and M9 power | held by `scripts/check_floorplan.tcl` | run 006 |
| SLVT share | at most 35% of cells | 13.1% at synthesis, 6.5% on the routed block | run 006, backend_2 |
| Static IR drop | at most 3% per rail | passes with every M9 pin as a source; at the bump sites not measured | signoff run on backend_2 (RTL 87bf2dc) |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | signoff `--only mutants` at e86434f |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | signoff `--only coverage` at fc2684e |
| Protocol models | no error | both clean (597,824 and 2,162,932 states) | `make model` |

## Status

The design is not signed off: no whole `signoff run` has given SIGNOFF PASS.

Closed:
- Specification, interface, design review (R1 to R12 and the project's own
  findings), integration notes and protocol models in `doc/`.
- Both Murphi models run clean, and each planted fault of `make model-cases`
  is found.
- RTL of every unit at full size, 24 queues, all 16 SRAMs and 8 register files
  instantiated, scan ports in the RTL.
- Testbench: all 12 runs pass, with the three figures at or better than their
  limits. The mutants check passes, and coverage, in CI, reaches 99.7% of lines
  and 99.2% of branches.
- Constraints for func and shift, synthesis, floorplan, power grid and
  placement, with placed func setup slack at SS of +62.1 ps.
- `signoff run --early` on the placed database passes lock, placement,
  exceptions, constrained and sdc in both modes.
- The floorplan check holds outline, utilization, macro slots and orientation,
  keep-outs, pin sides, order and flit lanes, scan chains and layers, and
  rejects each of its bad inputs.

Open:
- Sign-off of the current RTL. A first whole `signoff run` in both modes at
  every corner was made on the routed database of RTL 87bf2dc (backend_2), one
  RTL change older than e86434f, so its rtl check fails by design. It ended
  SIGNOFF FAIL with 21 checks passing (among them equiv, crossings, lvs, drc,
  grid, power and ir) and these misses: setup -4.2 ps on one endpoint at SS,
  hold -7.3 ps at FF and -70.3 ps in shift from scan_in, port-register skew up
  to 90 ps against 62.5 ps, clock slew at TT over 60 ps on 16 pins, 48 slew
  misses and 20 unbuffered ports (scan_out among them), 11 M4 spacing markers
  at a register-file pin, structure items still to be listed (the lockup
  latch, tied header bits and reserved input bits, listed since), gatesim (a
  testbench check before reset, fixed since in d04a62b), and the record file.
  Scan on 16 chains of 660 and 661 flops flushes in the project's own shift
  simulation on the scan-inserted and final netlists.
- The port registers are not at their pins: the bus plan (first version in
  `doc/bus_plan.rst`, placement figures) finds input slots up to 265 um from
  the qm_ pins and output-stage registers up to 268 um from the mac_ pins.
- IR drop was judged with every M9 pin shape as a source, not at the bump
  sites, because the bump sites do not all stand on M9 straps of their own net
  (design review, R31). OpenROAD's own analysis on an approximate bump grid
  read 2.66% on VDD and 2.18% on VSS (backend_2), an estimate.
- Fixes after that run are in the scripts but not yet routed: port buffers on
  every scan port, a 20% slew margin at global route, the clock-gate move and
  port-register balancing after the tree, and the metadata pairs 0.576 um above
  the wall. Each miss stands in `signoff/pending`.
- `make signoff` has not yet run in one pass from a clean checkout.
- The RTL is not frozen.
- Weaknesses listed in the design review: no replay timer (the far end must
  repeat its last word), a round-trip timestamp that wraps after 65,536 cycles
  (R19, not covered by a run), shift-mode clocks assumed in phase from one
  tester source.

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
| `make scan cts route finish gds` | back-end stages in `build/backend` |
| `make signoff` | every result from a clean checkout to GDS, the whole `signoff run` and the own checks |

A stage is run again only when the content of its inputs changes. The thread
count is pinned (`THREADS`, 8 for the front of the flow, 6 for the back end).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model of the link rules, register-file model, Murphi models |
| `flow/` | constraints by mode, Yosys and OpenROAD scripts by stage, settings |
| `scripts/` | own checks (floorplan, scan shift, four-state reset, utilization, SLVT share, clocks) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must reject |
