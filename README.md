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

The picture shows the routed design of run 037 (release 1.4) from its GDS,
M3 to M7 only (M3 blue, M4 red, M5 green, M6 yellow, M7 purple): the
replay-buffer wall of 16 SRAMs along the south edge, where only M5 to M7
cross the macros, the pin channels between the facing pairs, and the logic
band above, where M6 carries the flit lanes east to west. The input slots
stand in a column beside the qm\_ pins at the west edge and the output stage
beside the mac\_ pins at the east edge. The M5, M6 and M7 straps show as the
regular grid. It is made by `make picture` from the GDS.

## Targets and results

The table gives each target of the specification against the figures of
the five releases. Release 1.0 comes from run 018, the whole `signoff run` of
fbe1a6d (`runs/018_release_signoff.rst`). Release 1.1 comes from run 025,
the whole `signoff run` of 257538a (`runs/025_release_1_1.rst`). Release 1.2
comes from run 030, the whole `signoff run` of e4ad804, whose figures
53fb611 records (`runs/030_release_1_2.rst`). Release 1.3 comes from run
036, the whole `signoff run` of 2f30017, whose figures 5bf2450 records
(`runs/036_release_1_3.rst`). Release 1.4 comes from run 037, whose
sign-off ran on 369f0ad and whose figures 854ef8f records
(`runs/037_release_1_4.rst`). Releases 1.0 to 1.3 were each built by `make
signoff THREADS=8 BACKEND_THREADS=8` from a fresh clone into an empty build
folder in one pass, and release 1.4 by the same command continued in its
folder after each stop, unless the row names another run. Run 038 built
release 1.4 again in one pass from a fresh clone of 3eae9cc with
`signoff run --release` and gave every figure of the 1.4 column again
(`runs/038_release_1_4_one_pass.rst`). Power
figures rest on the macros' typical-only views and are estimates.

| Target | Limit | 1.0, run 018 | 1.1, run 025 | 1.2, run 030 | 1.3, run 036 | 1.4, run 037 |
|---|---|---|---|---|---|---|
| Setup at SS, func and shift | 0 ps | +43.3 ps | +32.4 ps | +31.2 ps | +31.2 ps | +15.8 ps |
| Hold at FF, func and shift | 0 ps | +2.9 ps | +2.2 ps | +2.1 ps | +2.1 ps | +3.2 ps (shift at SS +3.4 ps) |
| Port-register skew | at most 62.5 ps | 31.5 ps at SS | 37.8 ps at SS | 35.4 ps at SS | 35.4 ps at SS | 29.0 ps at SS |
| Clock slew at TT | 60 ps | 31.7 ps, no pin over | 32.3 ps, no pin over | 32.3 ps, no pin over | 32.3 ps, no pin over | 31.6 ps, no pin over |
| Slew at SS | 320 ps | no pin over, worst 316.1 ps (hold18600/A) | no pin over, worst 310.5 ps (scan_out_gate_6/A) | no pin over, worst 308 ps (place10178/A) | no pin over, worst 308 ps (place10178/A) | no pin over, worst 301.1 ps (_78549_/A) |
| Static IR drop | at most 3% per rail, at the bump sites | VDD 1.99%, VSS 2.93% | VDD 2.01%, VSS 2.92% | VDD 2.01%, VSS 2.92% | VDD 2.01%, VSS 2.92% | VDD 1.92%, VSS 2.91% |
| DRC, LVS | no class beyond a stock block's | drc, lvs and routing pass | drc, lvs and routing pass | drc, lvs and routing pass | drc, lvs and routing pass | drc, lvs and routing pass |
| Gate-level simulation | every run from every start | 24 of 24 pass on both netlists | 24 of 24 pass on both netlists | 24 of 24 pass on both netlists | 24 of 24 pass on both netlists | 24 of 24 pass on both netlists |
| Die area | 64,100 to 64,250 um2 | 64,174 um2 (356.35 x 180.09 um) | 64,174 um2 (356.35 x 180.09 um) | 64,174 um2 (356.35 x 180.09 um) | 64,174 um2 (356.35 x 180.09 um) | 64,174 um2 (356.35 x 180.09 um) |
| Throughput | 409.6 Gb/s | 409.6 Gb/s (`egress_gbps`, test=workload) | 409.6 Gb/s | 409.6 Gb/s | 409.6 Gb/s | 409.6 Gb/s |
| Forward latency | at most 6 cycles | 3 cycles (test=latency) | 3 cycles | 3 cycles | 3 cycles | 3 cycles |
| Replay latency | at most 8 cycles | 7 cycles (test=latency) | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Timeout replay latency | at most 8 cycles | (no timer) | (no timer) | 6 cycles (test=replay_timer) | 6 cycles | 6 cycles |
| Size | about 50,000 cells | 53,367 cells at synthesis, 50,259 of them neither buffers nor ties, NUM_QUEUES 24 | 53,913 cells at synthesis, 50,694 of them neither buffers nor ties | 54,462 cells at synthesis, 51,182 of them neither buffers nor ties | 54,297 cells at synthesis of the patched RTL, 51,011 of them neither buffers nor ties; the layout keeps 1.2's cells | 53,690 cells at synthesis, 50,500 of them neither buffers nor ties |
| Outline | about 2:1 | core 352.03 x 175.77 um (2.00:1), 56.3% utilization after routing | same core, 55.7% utilization after routing | same core, 55.9% utilization after routing | same core, 55.9% utilization after routing | same core, 55.6% utilization after routing |
| SLVT share | at most 35% of cells | 7.0% on the final netlist | 6.9% on the final netlist | 7.1% on the final netlist | 7.1% on the final netlist | 7.5% on the final netlist |
| Own checks | every one passes | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 (`make own-checks` at c1841a1), each failing on its bad input |
| Power | (reported) | 162.8 mW on the workload run, 132.2 mW of it in the macros (an estimate) | 162.5 mW, 132.2 mW of it in the macros (an estimate) | 162.6 mW, 132.2 mW of it in the macros (an estimate) | 162.6 mW, 132.2 mW of it in the macros (an estimate) | 162.4 mW, 132.2 mW of it in the macros (an estimate) |
| Power outside the macros | (reported) | 30.62 mW (run 020, the rebuild of 1.0) | 30.25 mW | 30.39 mW | 30.39 mW | 30.22 mW |
| Clock power | (reported) | 8.20 mW (run 020) | 8.39 mW | 8.46 mW | 8.46 mW | 8.56 mW |
| Cell area | (reported) | 9,807.4 um2 | 9,449.1 um2 | 9,573.0 um2 | 9,573.0 um2 | 9,397.8 um2 |
| Hold cells in the final layout | (reported) | 7,716, 787.0 um2 (run 020) | 2,660, 270.7 um2 | 2,668, 271.5 um2 | 2,668, 271.5 um2 | 2,452, 249.4 um2 |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | 99.7% of lines, 99.3% of branches | 99.7% of lines, 99.4% of branches | 99.7% of lines, 99.4% of branches | 99.7% of lines, 99.4% of branches |
| Protocol models | no error | both clean (597,824 and 2,162,932 states, `make model`) | not run again; the link rules are unchanged | not run again; the models leave the timer out | both clean with the 1.3 rule (597,824 and 2,112,632 states, run 034) | both clean (597,824 and 2,112,632 states, `make model`) |

The own checks are those of `make own-checks`: scan shift on both
netlists, four-state reset, utilization at the floorplan and final, SLVT
share, clock report and LEF abstract. In releases 1.0 to 1.3 the
four-state reset check of `make own-checks` ran on the synthesized netlist
of `rtl/`, without scan chains (in 1.2 and 1.3 that of the 1.2 RTL), not on
the netlist that shipped; run 025 ran it by hand on 1.1's final netlist.
The clock report and the final utilization printed their figures without a
limit that could fail them. From release 1.4 the reset check runs on the
final netlist, and both others fail beyond their limits. Run 020 rebuilt release 1.0 (ec30eb8)
and repeated run 018's setup, hold, clock slew, VSS drop, cell area and
power exactly; the rows that name it were read from it because run 018 kept
no hold-cell count or power by group (`runs/020_hold_clock_baseline.rst`).

## Status

Release 1.4, which mends the replay mark so that round-trip samples are
neither lost nor taken from replayed entries, is signed off. It is a new
layout, built by the full flow from the RTL in `rtl/` on the frozen outline
and pin order. Run 037, `make signoff THREADS=8 BACKEND_THREADS=8
SIGNOFF_ARGS="-j 8 --record"` from a fresh clone of 40fccdc into an empty
build folder, built synthesis to the swap stage, stopped twice in the
finish stage on its own script and once at sign-off on a hold miss in
shift mode, and was continued in the same folder from the stage that each
mend changed, at 369f0ad (`runs/037_release_1_4.rst`). Its sign-off ended
SIGNOFF PASS with 28 checks passing (frozen is N/A, since a new layout
freezes nothing), and its `--record` wrote `runs/signoff.csv` (854ef8f).
Its own checks passed 7 of 8: the scan shift simulation of the scan
netlist had been given the chain file of the re-stitched chains. With each
netlist paired with its own chain file (c1841a1), `make own-checks` on the
same folder passed 8 of 8 and `make check-cases` rejected all 9 bad inputs. The pending list
is empty.

Run 038, `make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8
--release"` from a fresh clone of 3eae9cc into an empty build folder, built
release 1.4 again in one pass. Against 369f0ad, 3eae9cc changes only the
pairing of the own checks' chain files, documents and run records. Every database from
synthesis to the final one equals run 037's by sha256, the GDS equals it
but for its dates, and the release run ended SIGNOFF PASS with 29 checks
passing, record among them, and every figure of its report equal to run
037's but the bench's wall time. Its own checks passed 8 of 8, and `make
check-cases` rejected all 9 bad inputs on its files. The run took 3 h 46
min (`runs/038_release_1_4_one_pass.rst`).

Run 039 added bench steps that catch the six mutants that survived the
draws at seeds 4 and 32 (specification, section 14). Both draws now catch
30 of 30 and 20 of 20, and the gate-level simulation with these steps
passed 24 of 24 on run 038's netlists (`runs/039_mutant_survivors.rst`).

Releases 1.0 to 1.3 stay signed off as built from their own commits (table
of releases below). Release 1.2 added the replay timer by a functional ECO
on the 1.1 layout, and release 1.3 stopped counting idle repeats of a nack
of S by a change in wires alone on the 1.2 layout. Both ECOs are kept in
the tree outside the build (Using the repository, below).

Closed:
- Specification, interface (with the cases where two requests meet on one
  resource), design review (R1 to R60), integration notes, bus plan and
  protocol models in `doc/`. The integration notes and the bus plan give
  run 037's figures.
- RTL of every unit at full size, 24 queues, all 16 SRAMs and 8 register
  files, with the replay timer of 1.2, the idle-nack rule of 1.3 and the
  replay mark of 1.4.
- Testbench: all 16 bench items pass with the four figures at or better than
  their limits, the timestamp wrap among them (R19), test=replay_timer
  with a timeout below the round trip (R40, run 031), the six steps of the
  1.3 rule in test=nack and test=resets (run 034), the two steps of the
  replay mark in test=full_rate and test=nack+replay_samples, which fail on
  the 1.3 RTL (run 037), and the six steps that catch the survivors of the
  mutant draws at seeds 4 and 32 (run 039). Coverage, mutants, every bench
  run from random starts (seeds 2, 7, 9, 10 and 14) and the proof that mutant 106 is
  equivalent (`make prove-bridge`) run in CI. Seeds 1 to 16 passed 192 of
  192 runs once (`runs/019_bench_random_seeds.rst`).
- Protocol models: both clean (597,824 and 2,112,632 states, `make model`,
  run in the session of run 037), and `make model-cases` shows both planted
  faults caught.
- Hold cells: 2,452 (249.4 um2) in the 1.4 layout, under a third of 1.0's
  7,716 (2,572), which release 1.1 aimed at and missed with 2,660.
- The outline is frozen as fixed values in the floorplan (die 356.35 x
  180.09 um), and the pins and their order are placed by the floorplan
  script as in every release.
- Every check of the whole `signoff run` of run 037 (release 1.4) on
  369f0ad, as of runs 036, 030 and 025 for releases 1.3, 1.2 and 1.1: setup
  and hold in both modes at every corner, clock slew and port-register
  skew, slew, static drop within 3% on both rails, gatesim on both
  netlists, DRC, LVS, routing, equivalence, crossings and the rest.
- Clock tree: the header stage and the middle and east-end stations have one
  clock gate per slice group and one for the header word, balanced to the
  input slots and to the register mean (`flow/scripts/clock_targets.tcl`);
  registers that a macro separates from their leaf move to a sibling leaf or
  take a buffer of their own; each macro has the tree's BUFx12.
- Scan chains are stitched again by clock leaf on the built tree
  (`flow/scripts/scan_order.tcl`), 16 balanced chains with the one lockup
  latch, and the scan shift simulation passes on both netlists.
- Global route bounds every signal wire at 120 um, and repairs slew a second
  time on its final guides.
- The swap stage (`flow/scripts/eco.tcl`) mends slew, setup and hold misses
  on the routed database by threshold swaps alone, and the clock-swap stage
  (`flow/scripts/clock_swap.tcl`) gives named clock cells another flavour
  with their reasons (`flow/eco/clock_swaps.tcl`), so no cell moves and no
  wire is routed again. Their guards (FLW 63, FLW 65, FLW 198) are seen to
  fail on bad inputs in `tests/cases/`.
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at SS and FF,
  final netlist, SPEF at SS, TT and FF, SDC of func and shift) into
  `build/handoff`, built by `make signoff` after its run, and the own LEF
  check (`scripts/lef_check`).
- The own checks of `make own-checks`, 8 of them, each seen to fail on its
  bad input in `tests/cases/` (`make check-cases`, run 037; the scan shift
  script's bad input runs on the scan netlist): scan shift on the scan
  and final netlists, the four-state reset check on the final netlist,
  utilization at the floorplan (52 +/- 1%) and final (56 +/- 2%), SLVT
  share, the clock report (port registers within 5% of the period or 30 ps
  of the mean) and the LEF abstract.

Open:
- The layout of release 1.4 has no spare cells. The 375 spares of the 1.2
  ECO lived in that ECO's layout, and the full flow places none, so a later
  change in wires alone has no gates to use; the next change needs a new
  layout or a functional ECO.
- The ID register's version stays 0x02, as in releases 1.2 and 1.3, so
  software cannot tell 1.4 from 1.2 or 1.3 by the ID.
- Setup at SS: +15.8 ps against +31.2 ps in 1.3. The swap stage stopped at
  +15.8 ps, short of its 30 ps target, and the worst path ends at
  sample[15], from the register-file read (run 037).
- Hold in shift mode at SS rests on the clock-swap stage's one named swap
  (the east-station group 0 gate at SLVT), which takes scan_in[4] to
  east_q[12]/SI from -11.5 ps to +3.4 ps. Scan chain 4 starts at a
  flop of the east station, whose clock stands 60 ps after the register the
  budget counts from; a chain order that starts it near the mean would not
  need the swap.
- Clock power: 8.56 mW in run 037 against 8.20 mW in run 020 (release
  1.0). Release 1.1's analysis of it stands (release 1.1 notes, below).
- The hold repair keeps its 10 ps of margin over the SDC's uncertainty. The
  global-route estimate against sign-off is not measured: the flow keeps no
  global-route database.
- The header, middle and east-end stations are left to the placer: with them
  in columns too, global route did not converge (run 012).
- The bench judges a repeat of a nack of S that meets a take at the east
  port inside the window that the interface leaves free (section 5.2)
  either way. The RTL drops it there, so the branch that judges it as a
  nack of A was exercised only on a scratch RTL that reads S one cycle
  earlier (run 034).
- Only the grant counters of queues 0 and 21 are driven past 2^16 by the
  bench, so a fault in bit 16 or above of the other 22 goes unseen. The
  catch of mutant 25 of the draw at seed 32 rests on its lying in queue 21
  (run 039). Driving all 24 would take about 1.57 million cycles, more than
  twice the bench.
- Weaknesses listed in the design review: counters that wrap at 2^32 (R19),
  shift-mode clocks assumed in phase from one tester source (R30), and a
  bridge whose stale acknowledge, after a synchronizer that resolves one
  edge late, only the term of mutant 106 blocks (R39, shown on a formal
  model outside make). With the replay timer off, as after reset, the far
  end must still repeat its last word.
- The bench steps of the replay mark: the step of test=nack+replay_samples
  catches the 1.3 fault because its first replay ends on an odd entry, so
  that the walk steps over the mark; with the far end one cycle nearer the
  1.3 RTL passed it in a trial. The scoreboard applies every ack's sample
  and does not model the loss of an older ack's sample when a later ack is
  judged first (interface, section 5.3); neither step meets that case.

## Releases

| Release | Built from | Figures recorded at | Release run | What it is |
|---|---|---|---|---|
| 1.0 | fbe1a6d | 05e2c57 | run 018 | the block from RTL to GDS |
| 1.1 | 257538a | 257538a | run 025 | the 1.0 function with clock gates per slice group and the flow changes that took the hold cells down |
| 1.2 | e4ad804 | 53fb611 | run 030 | the replay timer, a functional ECO on the 1.1 routed database |
| 1.3 | 2f30017 | 5bf2450 | run 036 | idle repeats of a nack of S no longer counted, a change in wires alone on the 1.2 final database |
| 1.4 | 369f0ad | 854ef8f | run 037, and run 038 in one pass from 3eae9cc with `--release` | the replay mark mended, a new layout by the full flow from the 1.4 RTL |

A checkout of the commit that a release was built from builds it with
`make signoff`. Release 1.4 was built by run 037 from 40fccdc and
continued in the same folder on the commits that mended its stops, ending
at 369f0ad. The inputs of every stage that it built are those of 369f0ad
by their content stamps. Run 038 built 3eae9cc, which changes only the own
checks' chain pairing, documents and run records against 369f0ad, in one pass from an
empty folder, with the same databases by sha256 and `signoff run
--release` ending SIGNOFF PASS.

## Release 1.4

Release 1.4 is built from 369f0ad, with its figures recorded in
`runs/signoff.csv` at 854ef8f. It rests on run 037, `make signoff` from a
fresh clone of 40fccdc into an empty build folder, continued in that folder
after each stop on the commit that mended it, up to 369f0ad
(`runs/037_release_1_4.rst`).

The replay controller marks the entry after the last one that a replay has
read, and an ack whose oldest released entry lies below the mark gives no
round-trip sample (interface, section 5.3). The mark was dropped only when
the release engine's position equalled it, but the engine frees up to two
entries a cycle and could step from one below the mark to one above it. The
mark then stayed set: one sequence round later, every ack whose oldest entry
lay in the 1,024 entries below it lost its sample, and a later replay 1,024
or more entries past it set no mark, so the acks after that replay took
samples from replayed entries. In release 1.4 the mark is dropped once the
engine has reached or passed it, and an assertion holds a set mark within
reach of the engine. The only other position compared with the engine's is
the sample target, which is compared with both entries of each step. The
bench gains a step for each case, and each fails on the 1.3 RTL (run 037
record). The ID register's version stays 0x02 (Open, above).

The layout is built by the full flow from this RTL, the 1.1 flow with the
swap stage's 30 ps setup target of 1.2, on the frozen outline and pin
order: synthesis, floorplan, grid, placement, scan, clock tree, shift hold,
route, threshold swaps, finish. The ECOs of releases 1.2 and 1.3 do not run
(Using the repository, below).

Flow and check changes of release 1.4:
- `xcheck`, the four-state reset check, runs on the final netlist of the
  layout, with its scan chains and scan_out gates, and its bad input opens
  every reader of core_rst_n there.
- `clock_report` fails when the port registers of a clock lie beyond 5% of
  its period or 30 ps from the mean, whichever is more, at either corner,
  and its bad input clocks one port register from the clock port.
- `utilization_final` fails outside 54 to 58% (releases 1.0 to 1.3 ended at
  55.7 to 56.3%), and its bad input halves the core.
- The finish stage's own drop analysis takes the bump rows of one rail P / 2
  apart, from the die height (90.045 um, given to the solver as 90 um,
  since it takes whole microns), in place of 88 um. The sign-off drop, fed
  at the 14 sites of each rail, does not read it.
- A clock-swap stage after the swap stage gives named clock cells another
  threshold flavour, each with its reason (`flow/eco/clock_swaps.tcl`),
  and stops on a cell that drives no clock net (FLW-0198) or on any change
  of footprint. Its one entry takes the gate of east-station group 0 to
  SLVT: run 037's first sign-off missed shift-mode hold at SS by 11.5 ps
  from scan_in[4] to east_q[12]/SI, the first flop of scan chain 4, whose
  clock stood 60 ps after the register that the budget counts from.

The new layout against release 1.3 (run 036 against run 037). Power rests
on the macros' typical-only views and is an estimate:

| Figure | 1.3, run 036 | 1.4, run 037 | Reason for a change |
|---|---|---|---|
| Setup at SS | +31.2 ps | +15.8 ps | The worst path ends at sample[15] from the register-file read, as in 1.1. Setup read -18.7 ps after the global-route repair and -38.3 ps once extracted, and the swap stage stopped at +15.8 ps after 12 rounds (45 cells to a faster flavour), short of its 30 ps target. |
| Hold at FF | +2.1 ps | +3.2 ps | Where the swap stage leaves it, at header_meta[57]. |
| Hold in shift mode at SS | +7.4 ps | +3.4 ps | scan_in[4] to east_q[12]/SI, after the clock swap (-11.5 ps before it). |
| Port skew, core_clk at SS | 35.4 ps | 29.0 ps | mac_flit_data[148] at 436.7 ps against a mean of 407.7 ps. |
| Clock slew at TT | 32.3 ps | 31.6 ps | At a clock pin of input slot 0. |
| Slew at SS | 308 ps | 301.1 ps (_78549_/A) | Room grew from 12 to 19 ps. |
| VDD, VSS drop | 2.01%, 2.92% | 1.92%, 2.91% | VSS at the clock buffer of a wall macro at x 20.0 um, as before. |
| Cell area | 9,573.0 um2 | 9,397.8 um2 | The 1.3 layout also held the 1.2 patch's repair buffers and its 375 spare cells. |
| Hold cells in the final layout | 2,668 (271.5 um2) | 2,452 (249.4 um2) | 634 at port inputs, where 1.1 had 1,140. This is under a third of 1.0's 7,716 (2,572), which release 1.1 aimed at and missed. |
| Power outside the macros | 30.39 mW | 30.22 mW | |
| Clock power | 8.46 mW | 8.56 mW | Still above 1.0's 8.20 mW (Open). |
| Wire length | 769,806 um | 753,677 um | |
| Synthesized cells | 54,297 | 53,690 | Both by the same synthesis script, 1.3's from the patched copy of the RTL. The cause of the difference was not looked into. |

Open for release 1.4: no spare cells, the ID version, the setup margin
below 1.3's and the shift-mode hold that rests on one clock swap (Open,
above). Run 038 built it again in one pass and passed `signoff run
--release` (Status, above).

## Release 1.3

![ECO cells of releases 1.2 and 1.3](doc/images/ers_slice_eco_cells.png)

The picture marks the cells that the release 1.2 ECO adds to the 1.1
layout, and the spares that the release 1.3 change uses, on the final
database of run 036 (release 1.3): the replay timer's patch of 591 cells
with its reset tap (orange) near the die centre above the wall, its nine
clock leaf buffers (magenta), the repair's 48 buffers (yellow), the 25
islands of spare cells (cyan) across the logic band and the wall channels,
and the four spares of island 12 that 1.3 joins to the range check (red),
above the patch. It was made by `make picture-eco` at 7c12358.

Release 1.3 is built from 2f30017, with its figures recorded in
`runs/signoff.csv` at 5bf2450. It rests on run 036 (`make signoff` in one
pass from a fresh clone of 2f30017) and its `signoff run --release` from a
clone of 5bf2450 (`runs/036_release_1_3.rst`).

With the replay timer off, as it is after reset, a far end whose last word
was a nack of S repeats it once per round trip on an idle link, and in
releases 1.0 to 1.2 NACKS, which software reads as the link's loss count,
counted each repeat. In release 1.3 a nack of S while S = A (nothing
outstanding) changes nothing and is not counted, as a repeated ack of A-1
is not: it starts no replay and takes no round-trip sample. A nack of S
with flits outstanding keeps its 1.2 outcome (interface, sections 5.2, 10
and 12; design review, R55). The ID register's version stays 0x02 (Open,
above). The RTL, model and testbench changes are the patches in `eco/`, which
`make release-copy` applied to a copy of the 1.2 files up to 7c12358. From
release 1.4 they stand in `rtl/`, `model/` and `tb/`. The bench gains six
steps in test=nack and test=resets, which fail on the 1.2 RTL (run 034), and
two 1.2 expectations that counted such a nack now do not. The design review
gains R55 to R59.

The layout is the 1.2 final database with the change made in wires alone:
four spare gates of the 1.2 ECO's islands compute the new term of the range
result's valid bit, and only the nets that gained or lost a pin are routed
again. No repair or threshold swap runs, since either would change a cell.

The stages run at 7c12358 (Using the repository):

| Stage | Script | What it does |
|---|---|---|
| start | `eco/mk/release13.mk` | release 1.2's final database, built by a `FLOW=eco` sub-make (the 1.1 start from 257538a, then the 1.2 ECO) |
| 8_1 connect | `flow/scripts/metal_connect.tcl`, `flow/eco/idle_nack.tcl` | takes the gates of the change from the nearest island that holds their kinds, moves their inputs off the island ties onto the named nets, moves eco_patch_518/A to their output, and writes the connect report |
| 8_2 route | `flow/scripts/metal_route.tcl`, `flow/scripts/held_route.tcl` | routes the touched nets with every other wire held as a regular wire, global route on M2 to M4, and writes the wire and layer report |
| finish, GDS, views | `mk/backend.mk` | on the routed database in `build/metal` |

The connect and route stages stop if a start cell is added, removed, moved,
turned or given another master (FLW-0181), if fill or taps change
(FLW-0182), if a pin of a cell that is not a spare changes its net other
than the moved ones (FLW-0183), if a used spare keeps an input on a tie
(FLW-0184), if an unused spare has an input off its ties (FLW-0185), or if
the change names what the start lacks (FLW-0186); each is seen to stop on a
bad input in `tests/cases/metal_*`, which CI runs. The sign-off
configuration's [frozen] table names the 1.2 final database as start and
keeps base_layers (every cell and fill cell in its place), pins, pin order,
outline and the layers V5 to Pad, which a route on M2 to M5 leaves as they
were. Its goals bound cells added, removed, moved and resized at 0 and
record the nets routed again.

What the change cost, run 030 (release 1.2) against run 036 (release 1.3).
The cells are counted by the sign-off's goals against the 1.2 final
database, the spares by the connect report, and the wire and layers by
`flow/scripts/metal_wires.tcl` on the connect and route databases:

| Figure | 1.2, run 030 | 1.3, run 036 |
|---|---|---|
| Cells added, removed, moved, resized | | 0, 0, 0, 0 |
| Spares used | | 4, all of island 12, 33.2 um from the logic that the change joins: NOR2 spare_12_nor2_0 (S = A), INV spare_12_inv_0, OAI21 spare_12_oai21_0 and INV spare_12_inv_1 |
| Spares left | 325 gates and flops, and the 50 tie cells | 321 (island 12 keeps 9; no OAI21 left there), and the 50 tie cells |
| Nets routed again | | 10: the four new nets, the four logic nets that the gates join and the two ties of island 12; 0 held nets moved |
| Wire added | | 154.6 um |
| Layers changed, the masks of the change | | M2, M3, M4, M5 and V1, V2, V3, V4 |
| Layers kept | | V5 to Pad, with every cell and fill cell, by the frozen check |
| Wire length | 769,654 um | 769,806 um |
| Cell area | 9,573.0 um2 | 9,573.0 um2 |
| Hold cells in the final layout | 2,668 (271.5 um2) | 2,668 (271.5 um2) |
| Power outside the macros, workload at TT | 30.39 mW | 30.39 mW |
| Clock power, workload at TT | 8.46 mW | 8.46 mW |

The power figures rest on the macros' typical-only views and are
estimates. Integration notes, section 10.5, give each spare with its inputs
and the spares left by kind.

The margins of release 1.2 against those of 1.3:

| Margin | 1.2, run 030 | 1.3, run 036 | Reason for a change |
|---|---|---|---|
| Setup at SS | +31.2 ps | +31.2 ps | The worst path is still the register read, reg_addr[2] to reg_rdata[3], which the change does not touch. The range result's valid bit, which it lengthens, went from +140.8 to +50.6 ps, on the path from acked[0] through the S = A compare (run 036's sign-off). |
| Hold at FF | +2.1 ps | +2.1 ps | Unchanged, at the write address of replay-buffer slice 0 (an estimate on the macro's typical-only view). |
| Port skew, core_clk at SS | 35.4 ps | 35.4 ps | Unchanged: the tree is 1.2's. |
| Clock slew at TT | 32.3 ps | 32.3 ps | Unchanged. |
| Slew at SS | 308 ps (place10178/A) | 308 ps (place10178/A) | Unchanged; the range term's net, which now also reaches island 12, reads 208 ps (run 032). |
| VSS drop | 2.92% | 2.92% | Unchanged. |

Open for release 1.3:
- The ID register's version stays 0x02, so software cannot tell 1.3 from
  1.2 by the ID.
- The metal route needs about 39 GB for 10 nets.
- The branch of the bench that judges a repeat inside the interface's free
  window as a nack of A was exercised only on a scratch RTL (run 034).
- The mutant draws at seeds 4 and 32, run only to place mutants in the
  changed term, left survivors (4 in draw 4, 2 in draw 32) in units that
  the change does not touch (ers_meta_store, ers_replay_buffer, ers_replay,
  ers_queue, ers_regs), which got no better test in release 1.3. Run 039
  added steps that catch all six (Status, above). The sign-off's own draw
  catches 30 of 30 and 19 of 20.

## Release 1.2

Release 1.2 is built from e4ad804, with its figures recorded in
`runs/signoff.csv` at 53fb611. It rests on run 030 (`make signoff` in one
pass from a fresh clone of e4ad804) and its `signoff run --release` from a
clone of 53fb611. A checkout of either builds 1.2 with `make signoff`.

Release 1.2 adds a replay timer, so that a lost nack or a lost last ack no
longer stops the link until the far end repeats its last word (design review,
R15). REPLAY_TIMEOUT (0x024) sets it in core cycles and resets to 0, which
turns it off, TIMEOUTS (0x028) counts its expiries, and the ID register's
version reads 0x02. An expiry replays from A as a nack of A would, within 8
cycles of the expiry edge (interface, sections 6.3, 8 and 10, and the new
rows of section 12). The RTL adds `rtl/ers_replay_timer.sv` and changes
`ers_ack`, `ers_regs`, `ers_replay` (one added output) and `ers_slice`. The
timer reads register outputs alone, and its expiry enters the ack result
register after the pin register, so the north path is unchanged. The bench
adds test=replay_timer, and the model learns the timer. The design review
gains R40 to R54.

The layout is built as a functional ECO on release 1.1's routed database
(`eco/mk/patch.mk`), which `make start` rebuilds at 7c12358 from the files
of 257538a in `build/start_1_1`:

| Stage | Script | What it does |
|---|---|---|
| patch synthesis | `flow/scripts/patch_synth.tcl`, `scripts/patch_cells` | maps `flow/eco/timer_patch.v`, the change written over the signals of the 1.1 netlist, with 1.1's synthesis settings |
| 7_1 patch | `flow/scripts/eco_patch.tcl` | adds the patch cells, joins them to the QN and D nets of the 1.1 registers, hands the changed D pins over, and checks the registers against the reference netlist |
| 7_2 place | `flow/scripts/eco_place.tcl`, `flow/scripts/eco_spares.tcl` | removes fill, locks every 1.1 cell, places new cells at the centre of their connections, gives large groups of new flops a clock leaf buffer beside their sibling leaf, and places the spare islands |
| 7_3 scan | `flow/scripts/eco_scan.tcl` | scan enable and chains for the new flops, 16 chains within two flops of each other |
| 7_4 repair | `flow/scripts/eco_repair.tcl` | repair of the new paths under the placement estimate, with the nets among 1.1 cells held and the 1.1 cells kept at their size |
| 7_5 route | `flow/scripts/eco_route.tcl`, `flow/scripts/held_route.tcl` | fill, and one route of the nets that new cells touch, in rounds, with every other wire held as a regular wire |
| 7_6 swaps | `flow/scripts/eco.tcl` | the threshold-swap stage of 1.1 on the extracted, routed database |

Every ECO stage stops if a 1.1 cell has moved, a new cell is unplaced or a
new flop is unclocked or unstitched, and the patch stage if a register of
the patch or of the reference netlist is missing or the reset tree offers no
tap. The spare stage stops on a spare with an open input, without supplies,
over a macro, or placed twice, and the route stage on a router report line
that it cannot read or on violations left on routed nets after three rounds.
Each of these guards is seen to fail on a bad input in `tests/cases/`
(patch_*, spare_*, route_report_*), which CI runs. The sign-off
configuration gains a [frozen] table (start: the 1.1 routed database; keep:
placement, pins, pin order and outline) and goals that bound cells_moved at
0 and record cells_added, cells_removed and nets_rerouted.

How the route holds the 1.1 wires: the global route runs with every
untouched net marked special and its shapes as obstructions, and the
detailed route with those nets regular and without guides, so that it
applies every rule between wires against them and routes only the nets
that have guides. The clock tree's non-default rules are set aside while it
runs, since the router counts them against the supply rails where the 1.1
layout passes. Run 028 had held the untouched nets as special copies,
against which the router applies neither corner spacing nor end-of-line
rules: the sign-off's routing check then found 545 violations
(`runs/028_eco_patch_trial.rst`). The repair runs ahead of the route under
the placement estimate, so that the ECO routes once, and the patch reads
the core reset behind a buffer of its own on a net of the reset tree near
it, not at the tree's root.

What the ECO cost, run 025 (release 1.1) against run 030 (release 1.2). The
cells are counted by the sign-off's goals against the 1.1 routed database:

| Figure | 1.1, run 025 | 1.2, run 030 |
|---|---|---|
| Cells added | | 1,023: the patch 591 (67 flops, 52 registers changed, the reset tap), clock leaf buffers 9, repair buffers 48, spares 375 in 25 islands |
| Cells removed, moved | | 0, 0 |
| Cells resized | | 14 logic cells of 1.1, each to another threshold flavour of the same cell, 13 faster and 1 slower (fill and decap cells, which the ECO takes out and puts back, aside) |
| Nets routed again | | 2,767 by the sign-off's count; the route stage routed 2,721 in one round, with 0 violations |
| Synthesized cells | 53,913 | 54,462 |
| Cell area | 9,449.1 um2 | 9,573.0 um2 |
| Hold cells in the final layout | 2,660 (270.7 um2) | 2,668 (271.5 um2) |
| Power outside the macros, workload at TT | 30.25 mW | 30.39 mW |
| Clock power, workload at TT | 8.39 mW | 8.46 mW |
| Wire length | 762,832 um | 769,654 um |

The power figures rest on the macros' typical-only views and are
estimates. The eight hold cells that 1.2 adds are the repair's eight hold
buffers, all in the scan-input group (119 to 127 in `make hold-cells`).

The margins of release 1.1 against those of 1.2:

| Margin | 1.1, run 025 | 1.2, run 030 | Reason for a change |
|---|---|---|---|
| Setup at SS | +32.4 ps | +31.2 ps | The worst path is now the register read, reg_addr[2] to reg_rdata[3]: the 1.1 read select feeds the patch's mux ahead of reg_rdata. The swap stage's 30 ps target stops there; with a 2 ps target it stopped at +4.3 ps (run 029). The margin rests on threshold swaps of 1.1 read-select cells. |
| Hold at FF | +2.2 ps | +2.1 ps | Where the swap stage stops, at a write address of replay-buffer slice 0 into an SRAM (an estimate on the macro's typical-only view). |
| Port skew, core_clk at SS | 37.8 ps | 35.4 ps | The same slot-0 pin, 423.1 ps against a mean of 387.7 ps. Both arrive later than in 1.1 (417.6 and 379.8 ps), the mean by 7.9 ps. The cause was not looked into. |
| Clock slew at TT | 32.3 ps | 32.3 ps | Unchanged, at the same pin of input slot 0. |
| Slew at SS | 310.5 ps | 308 ps (place10178/A) | Room grew from 9.5 to 12.0 ps. |
| VSS drop | 2.92% | 2.92% | Unchanged, at the macro clock buffer at x 20.0 um. |

Run 029 (`runs/029_eco_route_rules.rst`) tried the ECO on run 025's own
build folder as the start, and decided the route stage, the reset tap, the
repair ahead of the route and the swap stage's 30 ps target. Run 030 is the
first run of the committed flow from end to end: its route stage compared
the 78 held wires that the router wrote again by their shapes and found
every one unchanged (FLW-0170), and its swap stage ran with the 30 ps target.
Its layout repeats run 029's with that target.

Open for release 1.2:
- The register read's setup margin rests on threshold swaps of 1.1
  read-select cells.
- The ECO's detailed route peaked at 38.8 GB of the machine's 47 GB in run
  030 (the start's own route at 39.0 GB), so the start's rebuild and an ECO
  route cannot run side by side.
- The bench step for a timeout below the round trip (design review R40)
  came after the release (run 031). It passes on the 1.2 RTL, and a gatesim
  check with it on run 030's netlists passed 24 of 24; the release run's own
  gate-level simulation ran the bench without it.

## Release 1.1

Release 1.1 is built from 257538a: the RTL of b0ab0d8 with the testbench of
1.0, the same function, outline and limits, and the flow changes below. It
rests on run 025 (`make signoff` in one pass from a fresh clone of 257538a)
and its `signoff run --release`. Its figures are recorded in
`runs/signoff.csv` (257538a).

What changed since 1.0, each judged at the clock tree and global route
before a detailed route (`runs/021_clock_targets_trials.rst`,
`runs/022_sdc_reference_margin.rst`, `runs/023_release_candidate_slew.rst`):

- The header stage and the middle and east-end stations have one clock
  gate per slice group and one for the header word (RTL b0ab0d8, with the
  clock-tree log of the 1.0 layout as its reason: their single gates had
  67.9, 128.5 and 163.2 um of average sink wire). The tree stage balances
  those gates to the input slots and to the register mean.
- The scan chains are stitched again by clock leaf once the tree is built.
- The 30 ps of extra hold uncertainty on the header and middle stations'
  clock pins is off.
- Clock sinks that a macro separates from their leaf, with no sibling leaf
  to move to, take a buffer of their own (a0e89de).
- The stages after the tree estimate parasitics before they read the SDC, as
  sign-off does (7e1f527), so the port budgets count from the same
  reference register.
- Global route repairs slew a second time on its final guides (c3d12d1).
- `make bench-random` no longer fails seeds 7 and 14: the bridge's
  acknowledge check waits for the resets, in simulation-only code
  (269b038), and seeds 7 and 14 run in CI.

What was recovered, run 020 (the rebuild of 1.0) against run 025:

| Figure | 1.0, run 020 | 1.1, run 025 |
|---|---|---|
| Hold cells in the final layout | 7,716 (787.0 um2) | 2,660 (270.7 um2) |
| Cell area | 9,807.4 um2 | 9,449.1 um2 |
| Power outside the macros, workload at TT | 30.62 mW | 30.25 mW |
| Clock power, workload at TT | 8.20 mW | 8.39 mW |
| Synthesized cells | 53,367 | 53,913 |

The margins of release 1.0 against those of 1.1 (run 025):

| Margin | 1.0, run 018 | 1.1, run 025 | Reason for a change |
|---|---|---|---|
| Setup at SS | +43.3 ps | +32.4 ps | The worst path runs from the read port of register file 6, whose clock arrives through its own BUFx12 at 424.2 ps, 44.4 ps after the core_clk mean of 379.8 ps, to sample[15], clocked at 346.3 ps. It rests on the register file's typical-only view, so it is an estimate. |
| Hold at FF | +2.9 ps | +2.2 ps | Both figures are where the ECO stage's threshold swaps stop (1.0 from -0.15 ps, 1.1 from -0.05 ps), not a margin that either flow aims at. |
| Clock slew at TT | 31.7 ps | 32.3 ps | 0.6 ps more, at a clock pin of input slot 0 (u_ingress.g_slot[0].u_slot.q[446]), 27.7 ps under the limit. The cause was not looked into. |
| Port skew, core_clk at SS | 31.5 ps | 37.8 ps | The same slot-0 pin stands at 417.6 ps against a mean of 379.8 ps. The register mean came earlier with the shorter root delay chain (12 buffers, 23 in run 020), while the input slots' branch did not, and the three attempts at an earlier slot clock lost their gain at global route (run 021). |
| Slew at SS | 316.1 ps | 310.5 ps (scan_out_gate_6/A) | Room grew from 3.9 to 9.5 ps. |
| VSS drop | 2.93% | 2.92% | Room of 0.08 points, at the clock buffer of the macro at the top of the wall (x 20.0 um), as in 1.0. The recovered cells did not move it: the drop there follows the grid and the specification's macro power, which 1.1 did not change. |

## Release 1.0

Release 1.0 is built from fbe1a6d: its RTL with its testbench, the
constraints of both modes, the flow from synthesis to GDS with its ECO stage,
the sign-off configuration with the specification's limits, the own checks
with their bad inputs, and the documents in `doc/`. It rests on run 018
(`make signoff` in one pass from a fresh clone of fbe1a6d) and its `signoff
run --release` from a clone of 05e2c57, which recorded run 018's figures:
SIGNOFF PASS. Its release notes were landed at ec30eb8. A checkout of
fbe1a6d builds 1.0 with `make signoff`.

For both releases the hand-off views are built by `make handoff` (or `make
signoff`) from a clean checkout; none is committed. The pin order of the LEF
abstract stays a proposal to the owners of the queue manager and the MAC.

Known weaknesses that stay open, from the design review: no replay timer,
counters that wrap at 2^32 (R19), shift-mode clocks assumed in phase from one
tester source (R30), and the late-synchronizer case of the bridge (R39).

## Using the repository

The project needs these tools on the machine: `signoff` (the project's
sign-off command, version 1.6d; only its SIGNOFF PASS signs the block off),
OpenROAD with its OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout with its Python module, rumur (Debian package) for the
protocol models, SymbiYosys with ABC for the equivalence proof, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is
created on first use.

The test command is `make ci`, which `.ci/run` calls. It runs its steps
side by side within `THREADS` (8 in CI), each on its own share of the
threads: the testbench, line and branch coverage and mutants in three
`signoff run --only` runs, every bench run from random initial state at
seeds 2, 7, 9, 10 and 14, the equivalence proof of mutant 106 with its
failing twin, the flow through placement and scan stitching with its checks
and their bad inputs (the threshold-swap stage's guards and the scan
re-stitch's checks among them), `signoff run --early` on the placed database
and the floorplan check with its bad inputs. It prints each step's log in
order, a table of each step's start, end and wall time, and a line that
counts passed and failed steps.

Release 1.4 is laid out by the full flow from the RTL in `rtl/`. The ECOs
that built releases 1.2 and 1.3 on earlier layouts are kept in the tree but
are no longer part of the build or of CI: their make files are in
`eco/mk/`, their patches in `eco/`, their scripts in `flow/eco/` and
`flow/scripts/` (eco_patch, eco_place, eco_spares, eco_scan, eco_repair,
eco_route, held_route, metal_connect, metal_route, metal_guards,
patch_guards, patch_synth, eco_cells, eco_png) and their bad inputs in
`tests/cases/` (patch_\*, spare_\*, route_report_\*, metal_\*). They run at
commit 7c12358, where `make signoff` builds release 1.3 through the 1.1
start, the 1.2 ECO and the 1.3 change, and `make picture-eco` draws the ECO
picture.

| Target | What it does |
|---|---|
| `make bench` | the 12 testbench runs through signoff |
| `make mutants` | mutant runs through signoff |
| `make bench-random` | every bench run from random initial state (`BENCH_RANDOM_SEEDS`, 2 7 9 10 14 by default) |
| `make prove-bridge` | sby proof that mutant 106 of the AHB bridge is equivalent, and that the same term stuck at 0 is not |
| `make model` | both Murphi models (rumur), outside CI; `make model-cases` shows them failing on planted faults |
| `make synth floorplan pdn place` | flow stages, each with its checkpoint in `build/flow` |
| `make scan cts route` | the back-end stages in `build/backend` (the clock tree in two, `4_2_tree` and `4_2_cts`) |
| `make eco finish gds` | the threshold-swap stage on the routed database, finish and GDS |
| `make hold-cells` | hold cells of each back-end stage's database by endpoint group (`scripts/hold_cells.tcl`) |
| `make hold-estimate` | hold at FF of the final database under the placement estimate and under the sign-off FF extraction, and the estimate's error per register endpoint (`scripts/hold_estimate.tcl`, `scripts/hold_compare`) |
| `make views` | Liberty views of the routed block at SS and FF, one corner per session |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF abstract, Liberty, netlist, SPEF, SDC), then `scripts/lef_check` |
| `make own-checks` | the own checks on the final layout; `make check-cases` runs each against its bad input |
| `make bus-report` | stations, repeaters, layers and the setup and hold slack of every bus stage at SS and FF |
| `make picture` | the layout picture above, from the routed GDS |
| `make signoff` | every result from a clean checkout to GDS, the whole `signoff run`, the own checks and the hand-off views |

A stage is run again only when the content of its inputs changes. The thread
count is pinned (`THREADS`, 8 for the front of the flow, `BACKEND_THREADS`, 6
by default for the back end).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | the patches and make files of the release 1.2 and 1.3 ECOs, outside the build |
| `tb/` | self-checking testbench |
| `model/` | reference model of the link rules, register-file model, Murphi models |
| `flow/` | constraints by mode, Yosys and OpenROAD scripts by stage, settings, the ECO changes of releases 1.2 and 1.3 (`flow/eco/`) |
| `scripts/` | own checks (floorplan, scan shift, four-state reset, utilization, SLVT share, clocks, LEF abstract), bus report, document figures, random-start bench, equivalence proof |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks and the flow's guards must reject |
