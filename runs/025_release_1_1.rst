.. ---------------------------------------------------------------
.. 025_release_1_1.rst  Release 1.1 sign-off run
.. ---------------------------------------------------------------

Release 1.1 sign-off run
========================

This run built 257538a from a fresh clone into an empty build folder with
``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8 --record"``,
in one pass, with the pending list empty. It took 2 h 39 min (peak 40.2 GB,
in detailed route), with the global-route trial of run 026 running beside
it at 6 threads for 40 minutes. Detailed route ended with 0 violations
in under an hour.

Run 024 was the same command on c3d12d1, whose flow, RTL and constraints
equal 257538a's (257538a adds only run 024's ``runs/signoff.csv``). It
ended SIGNOFF PASS with 28 checks passing in 2 h 20 min, and its
``--record`` wrote the figures that 257538a holds. Its build folder was
lost with its machine before ``signoff run --release`` had been run on it,
so this run built the release again. Its figures equal run 024's: the
clock-tree repair inserted 2,260 hold cells, global route ended with setup
at +12.87 ps and hold at +8.95 ps, the ECO stage took hold from -0.05 to
+2.18 ps with 5 swaps, and its ``--record`` left ``runs/signoff.csv``
unchanged.

Sign-off
--------

::

    SIGNOFF PASS ers_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    own checks: 8 passed, 0 failed
    LEF CHECK PASS: ers_slice, CLASS BLOCK, 356.346 x 180.09 um, 1368 pins

``signoff run signoff/ers_slice.toml --release --out <own folder> -j 8``,
from a clone of 257538a on this run's build folder, then ended in 31 min::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ers_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check compared this run's figures with ``runs/signoff.csv`` as
257538a holds it, and the lock check passed in both runs.

``scripts/xcheck`` was run by hand on this run's final netlist
(``6_final.v``, with the scan chains and the scan_out gates) and passed:
all 16 scan_out bits, like the other control outputs, were known after
reset (design review R26). ``make hold-cells`` was run on the build folder
after the run.

Baseline and final tables
-------------------------

Run 020 is the baseline: the rebuild of release 1.0 (ec30eb8), whose
figures equal run 018's (``runs/020_hold_clock_baseline.rst``). Hold cells
are counted by ``scripts/hold_cells.tcl`` in each stage's database. Run
025's global-route count is that of its routed database, since the
detailed route and the ECO stage add no cell.

========================  ===========  ===========  =============  ======  =======
Hold cells                clock tree   shift hold   global route   ECO     final
========================  ===========  ===========  =============  ======  =======
run 020                   6,222        6,464        7,716          7,716   7,716
run 025                   2,260        2,369        2,660          2,660   2,660
========================  ===========  ===========  =============  ======  =======

The final hold cells by endpoint group:

========================  ==========  ==========
Group                     run 020     run 025
========================  ==========  ==========
scan inputs               2,722       119
header stage              2,466       544
port inputs               1,419       1,140
macro inputs              759         594
buffer write registers    87          0
middle station            2           1
east-end station          119         151
other                     142         111
total                     7,716       2,660
area (um2)                787.0       270.7
========================  ==========  ==========

The workload run of the sign-off at TT gives the power below. The macro
power rests on the macros' typical-only views, so the totals are
estimates.

================================  ===========  ===========
Figure                            run 020      run 025
================================  ===========  ===========
cell area                         9,807.4 um2  9,449.1 um2
utilization after routing         56.3%        55.7%
total power                       162.84 mW    162.47 mW
macros                            132.22 mW    132.22 mW
outside the macros                30.62 mW     30.25 mW
clock                             8.20 mW      8.39 mW
mean core_clk arrival at SS       418.5 ps     379.8 ps
================================  ===========  ===========

The hold cells fell to 34.5% of run 020's, short of the third (2,572) that
the release aimed at by 88 cells. Port inputs are the largest group: their
budget starts at the reference register's early arrival and the input
slots capture at their late arrival, on branches that share only the clock
port (``runs/022_sdc_reference_margin.rst``), and three attempts at an
earlier slot clock lost their gain at global route (run 021). The macro
inputs stayed near 600 for the same reason (run 021, macro targets).

The clock power rose by 0.19 mW. From the power check's instance table of
this run, the tree buffers take 7.42 mW (1,280 cells), the 24 macro clock
buffers 0.43 mW, the 713 dummy loads 0.28 mW, the 12 buffers of the root
delay chain 0.11 mW and the 31 clock gates 0.03 mW. The 426 buffers under
the 15 gates of the header stage and the middle and east-end stations take
1.17 mW, of which the east-end subtree, idle without replays, takes almost
none. Run 020's build was not kept, so its split by cell kind is not at
hand. Building the tree without dummy loads was tried (run 026) and not
taken.

Margins
-------

The margins of release 1.0 (run 018) against this run:

=====================  ===========  ===========================
Margin                 run 018      run 025
=====================  ===========  ===========================
setup at SS            +43.3 ps     +32.4 ps
hold at FF             +2.9 ps      +2.2 ps
clock slew at TT       31.7 ps      32.3 ps
port skew at SS        31.5 ps      37.8 ps
slew at SS             316.1 ps     310.5 ps (scan_out_gate_6/A)
VDD drop               1.99%        2.01%
VSS drop               2.93%        2.92%
=====================  ===========  ===========================

The worst setup path at SS starts at the read port of register file 6,
whose clock comes through its own BUFx12 on a level-6 net of the register
tree::

    macro_clock_buffer_615407/Y (BUFx12)         0.4206 ^
    u_meta_store.g_bank[6].u_rf.u_macro/rclk     0.4242 ^
    .../rdata_out[52] (fakeregfile_128x64)       0.6640 v
    sample[15]$_SDFF_PP0_/D                      1.5315 v
    sample[15]$_SDFF_PP0_/CLK                    1.5963 ^
    slack (MET)                                  0.0324

The register file is clocked 44.4 ps after the core_clk mean and sample[15]
33.5 ps before it. The path passes through the register file's typical
view, so its slack is an estimate. Hold at FF is where the ECO stage's
swaps stopped, as in 1.0 (-0.15 to +2.93 ps there). The clock slew at TT
rose by 0.6 ps at a clock pin of input slot 0
(``u_ingress.g_slot[0].u_slot.q[446]``), whose cause was not looked into.
The same pin is the latest port register at SS (417.6 ps against the mean
of 379.8 ps): the register mean came 38.7 ps earlier than in run 020 with
the shorter root delay chain (12 buffers, 23 in run 020), while the input
slots' branch did not. The slew at SS has 9.5 ps of room where 1.0 had
3.9 ps. The VSS drop stays at the clock buffer of the macro at the top of
the wall (20.5 mV at x 20.0 um), which the recovered cells do not relieve.

Not done
--------

The hand-off views were built by this run's ``make signoff`` and checked by
``scripts/lef_check``. ``make check-cases`` was run on this build after the
run, and every one of its 7 bad inputs failed as expected. The protocol
models were not run again.
