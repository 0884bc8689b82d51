.. ---------------------------------------------------------------
.. 037_release_1_4.rst  Release 1.4 sign-off run
.. ---------------------------------------------------------------

Release 1.4 sign-off run
========================

This run built 40fccdc from a fresh clone into an empty build folder with
``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8 --record"``,
with the pending list empty. 40fccdc mends the replay mark, applies the 1.3
patches to ``rtl/``, ``model/`` and ``tb/``, and lays the block out by the
full flow from that RTL. The run stopped four times. After each of the
first three the same command was run again in the same folder on the
commit with the mend, so that make redid only the stages whose inputs had
changed, and after the fourth ``make own-checks`` and ``make check-cases``
were run there:

==========  ============================================  ==================
Commit      Stop and mend                                 Stages redone
==========  ============================================  ==================
40fccdc     finish stopped: odb has no getDBUPerMicron    (first pass)
9e9d6ec     finish stopped: set_pdnsim_source_settings    finish
            takes whole microns
32c447b     sign-off: hold in shift mode at SS and TT     finish, GDS, views,
            missed at scan_in[4] to east_q[12]/SI         sign-off
369f0ad     clock-swap stage (d44b3e8) and the bench      synthesis (same
            steps of the replay mark                      netlist), clock
                                                          swap, finish, GDS,
                                                          views, sign-off
c1841a1     own checks: scan_shift_sim failed, paired     own checks
            with the re-stitched chain file
==========  ============================================  ==================

The content stamps of every stage from floorplan to the swap stage were
unchanged by these commits, and synthesis, rerun on 369f0ad because
design.json gained a bench run's name, wrote a netlist equal by sha256 to
the first pass's.

==============================  ===========  ===================================
Part                            Time         Notes
==============================  ===========  ===================================
synthesis to placement          11 min       synthesis 2 min, placement 7 min
scan, clock tree, shift hold    12 min
route                           1 h 27 min   detailed route 54 min 28 s, peak
                                             39.7 GB, 0 violations
swap stage                      14 min       45 setup swaps, 1 hold swap
synthesis again to views        10 min       on 369f0ad
sign-off                        1 h 7 min    at -j 8, with CI beside it for
                                             its last 22 min
own checks, hand-off views      15 min       own checks 7 of 8 (below)
==============================  ===========  ===================================

Timing through the flow
-----------------------

The stages' own timing, at SS for setup and FF for hold under the flow's
estimates, and at the swap stage on its own extraction:

==================================  ==========  ==========  ============
Point                               setup       hold        shift hold
==================================  ==========  ==========  ============
clock tree (placement estimate)     +10.6 ps    +8.6 ps
global route, before repair         -143.1 ps   -26.1 ps
global route, after repair          -18.7 ps    +8.2 ps
extracted, before swaps             -38.3 ps    +3.2 ps     -21.1 ps
after swaps                         +15.8 ps    +3.2 ps     -11.8 ps
==================================  ==========  ==========  ============

The worst setup paths after the global-route repair end at sample[15]
(from the register-file read, as in release 1.1) and at mac_flit_data[44]
and [65] in the output stage. Setup came out 19.6 ps worse at the
extraction than at global route, where release 1.1 gained about 20 ps
(run 025: +12.9 ps at global route, +32.4 ps at sign-off). The swap stage
brought setup to +15.8 ps in 12 rounds (45 cells to a faster flavour) and
stopped there, short of its 30 ps target. In shift mode it took the
scan_in[4] port buffer from LVT to RVT and had no slower flavour left.

Bench steps on the 1.3 RTL
--------------------------

The two steps of the replay mark were run with the bench of 369f0ad in a
scratch copy whose ``rtl/ers_replay.sv`` was that of 7c12358 (release 1.3),
with ``signoff run --only lock,design,bench``. The bench failed 14 of 16,
and exactly these two runs failed::

    test=full_rate: ERROR cycle 65362: SRTT reads 0x09c40 after the lone ack of flit 65024,
        loaded with 0x09c40, the model bounds it to 0x088d3..0x088da after a sample of 27..34 cycles
    test=nack+replay_samples: ERROR cycle 17154: SRTT moved from 0x002e8 to 0x0036f through
        3 acks of entries read for the replay from 1145, which give no sample

On the 1.4 RTL both pass, with these lines::

    cycle 65362: SRTT 0x088d6 after the lone ack of flit 65024, model 0x088d3..0x088da
    cycle 66034: SRTT 0x088d6 after the lone ack of flit 65535, model 0x088d3..0x088da
    cycle 66176: SRTT 0x088d6 after the lone ack of flit 0, model 0x088d3..0x088da
    cycle 17214: SRTT 0x002e8 in 6 reads through 7 acks of entries replayed from 1145 to 1211

The bench's twelve runs took 5.9 s at RTL in the sign-off
(rtl_simulation_s), against 5.5 s before the steps.

Shift-mode hold
---------------

The first sign-off failed one check::

    FAIL  slack        34 of 36 items passed, 163 s
        fail hold/shift/SS: -0.011452 ns (at least 0), scan_in[4] to east_q[12]$_DFF_P_/SI
        fail hold/shift/TT: -0.00313 ns (at least 0), scan_in[4] to east_q[12]$_DFF_P_/SI

Scan chain 4 starts at east_q[12], a flop of east-station group 0. The
shift-mode budget of scan_in[4] counts from the register that the sign-off
takes as the mean clock arrival (381.6 ps at SS), with no hold delay, while
east_q[12] is clocked at 442.2 ps. The data path is the port buffer
(BUFx4f, RVT) and 26 ps of wire. A timing trial in OpenROAD on the first
sign-off's SS, TT and FF extractions, one corner per session with the
sign-off's libraries and the committed SDC, read the miss as the sign-off
did (-11.45 ps at SS), and then with the group's clock gate
(u_east_station.g_group[0].u_station.u_cg_station.u_icg) swapped from RVT
to SLVT:

==================  =============  =============
Mode and corner     before         gate at SLVT
==================  =============  =============
shift SS hold       -11.45 ps      +3.37 ps
shift TT hold       -3.13 ps       +4.34 ps
shift FF hold       +0.67 ps       +3.21 ps
func SS setup       +15.77 ps      +15.77 ps
func FF hold        +3.21 ps       +3.21 ps
func TT hold        +15.34 ps      +15.34 ps
==================  =============  =============

The gate feeds the 128 flops of the group, which a flavour swap leaves in
place with every wire. The swap is made by the clock-swap stage from its
named list (d44b3e8), and the sign-off below judged the result.

Sign-off
--------

The sign-off on 369f0ad::

    PASS  slack        36 of 36 items passed, 235 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  equiv        6 of 6 items passed, 1848 s
    PASS  bench        16 of 16 items passed, 2183 s
    PASS  coverage     3 of 3 items passed, 3145 s
    PASS  ir           2 of 2 items passed, 3223 s
    PASS  routing      6 of 6 items passed, 3536 s
    PASS  gatesim      24 of 24 items passed, 3562 s
    PASS  mutants      2 of 2 items passed, 3900 s
    PASS  drc          3 of 3 items passed, 3921 s
    PASS  rtl          6 of 6 items passed, 4024 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ers_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 7 passed, 1 failed
    LEF CHECK PASS: ers_slice, CLASS BLOCK, 356.346 x 180.09 um, 1368 pins on the notes' edges, layers and order, 9 routing layers obstructed but for the pin openings

The failed own check was scan_shift_sim on the scan stage's netlist
(chains 0 and 7 failed, 331 and 357 bits wrong). It had been given the chain
file of the chains re-stitched at the clock tree, in which chains 0 and 7
hold 670 and 669 flops where the scan stage's netlist has 669 and 670. The
full-flow setting had paired both scan checks with that file. c1841a1 pairs
each netlist with its own file, and ``make own-checks`` on c1841a1 in the
same folder then passed::

    own checks: 8 passed, 0 failed

The excerpt leaves out the other 16 checks that passed (lock, size,
structure, placement, crossings, design, grid, parasitics, electrical,
corners, power, exceptions, clocks, constrained, sdc and macros). Frozen is
N/A, since release 1.4 is a new layout and the configuration freezes
nothing, and antenna is N/A, since the kit has no antenna rules. The bench
ran both new steps: test=full_rate read SRTT 0x088d6 after the lone acks of
flits 65,024, 65,535 and 0 (model 0x088d3 to 0x088da), and
test=nack+replay_samples held SRTT at 0x002e8 through 7 acks of entries
replayed from 1145 to 1211. gatesim ran every run, both new steps among
them, on both netlists from four starts each. ``--record`` wrote the
figures that 854ef8f holds.

Figures
-------

============================  ===============  ===============
Figure                        run 036 (1.3)    run 037 (1.4)
============================  ===============  ===============
setup at SS                   +31.2 ps         +15.8 ps
hold at FF                    +2.1 ps          +3.2 ps
hold in shift mode at SS      +7.4 ps          +3.4 ps
port skew, core_clk at SS     35.4 ps          29.0 ps
clock slew at TT              32.3 ps          31.6 ps
slew at SS, worst             308 ps           301.1 ps
VDD, VSS drop                 2.01%, 2.92%     1.92%, 2.91%
cell area                     9,573.0 um2      9,397.8 um2
utilization after routing     55.9%            55.6%
power                         162.6 mW         162.4 mW
power outside the macros      30.39 mW         30.22 mW
clock power                   8.46 mW          8.56 mW
wire length                   769,806 um       753,677 um
synthesized cells             54,297           53,690
cells neither buffer nor tie  51,011           50,500
hold cells, final layout      2,668 (271.5)    2,452 (249.4 um2)
timeout replay latency        6 cycles         6 cycles
============================  ===============  ===============

Power figures are estimates: the macros have typical views alone. The hold
cells are counted by ``scripts/hold_cells.tcl`` on the final database: 743
in the header stage, 712 at macro inputs, 634 at port inputs, 142 at scan
inputs, 90 on the write path and 131 others. The worst setup path at SS ends
at sample[15] from the register-file read, as in release 1.1. The worst
VSS drop is at the clock buffer of a wall macro (macro_clock_buffer_815626,
x 20.0 um), as in every release.

Own checks and their bad inputs
-------------------------------

``xcheck`` ran on the final netlist for the first time in a sign-off run.
Each changed own check was run on run 037's final files before the
clock-swap stage and seen to fail on its bad input there:

=========================  ========================================  ===============================
Check                      Good input                                Bad input
=========================  ========================================  ===============================
xcheck, final netlist      XCHECK PASS                               core_rst_n readers opened:
                                                                     XCHECK FAIL, 400 unknown samples
utilization_final          55.62% within 56 +/- 2%                   core halved: 111.25%, FAIL
clock_report               port registers within the limit for 4     east_q port register clocked
                           clock and corner pairs (core_clk at SS    from the clock port: 342.4 ps
                           28.8 ps against 62.5)                     at SS, CLOCK REPORT FAIL
=========================  ========================================  ===============================

``make check-cases`` on c1841a1 in the same folder ran every own check's
bad input on run 037's files::

    scan_broken_chain: failed as expected (chain 9 length 669 FAILED, 349 of 688 bits wrong)
    xcheck_reset_open: failed as expected (XCHECK FAIL: 400 unknown samples)
    vt_share_all_slvt: failed as expected (VT SHARE FAIL)
    utilization_half_core: failed as expected (UTILIZATION FAIL: 104.06% is outside 52 +/- 1%)
    utilization_final_half_core: failed as expected (UTILIZATION FAIL: 111.25% is outside 56 +/- 2%)
    clock_report_port_register_early: failed as expected (CLOCK REPORT FAIL: 2 of 4 clock and corner pairs)
    lef_pin_moved: failed as expected (LEF CHECK FAIL: 2 faults, first: qm_flit_data[300] is not on the west edge)
    lef_obstruction_dropped: failed as expected (LEF CHECK FAIL: 1 fault, first: M6 is open at (0.000, 0.000) um, away from any pin)
    hold_compare_unparsed: failed as expected (hold_compare: tests/cases/hold_compare_unparsed.tsv:3: unparsed line)
    cases: 9 passed, 0 failed

The clock-swap stage's guard was seen to stop on its bad input
(clock_swap_data_cell, FLW-0198) by hand on a placed database and in
``flow-check-cases`` of CI on 1dbcd6e, which passed 10 of 10 steps in
1,314 s beside this run's sign-off.

Not checked
-----------

The protocol models are not part of make signoff; ``make model`` and
``make model-cases`` ran on this model in the session of this run (597,824
and 2,112,632 states, both planted faults caught). ``signoff run
--release`` was not run on this build. The case B step depends on timing:
its first replay ends on an odd entry, so that the walk steps over the
mark, and with a far end 63 cycles away in place of 64 the 1.3 RTL passed
it in a trial. The scoreboard applies every ack's sample, and does not
model the loss of an older ack's sample when a later ack is judged first;
neither step meets that case.
