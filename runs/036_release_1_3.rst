.. ---------------------------------------------------------------
.. 036_release_1_3.rst  Release 1.3 sign-off run
.. ---------------------------------------------------------------

Release 1.3 sign-off run
========================

This run built 2f30017 from a fresh clone into an empty build folder with
``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8 --record"``,
in one pass, with the pending list empty. ``make start`` rebuilt release
1.1's routed database from the files of 257538a in ``build/start_1_1``, the
ECO stages 7_1 to 7_6 built release 1.2 on it (``FLOW=eco``), the metal
stages 8_1 and 8_2 made the 1.3 change on the 1.2 final database in
``build/metal``, and finish, GDS, views, the release copy of the patched
RTL, model and bench, its reference netlist, the whole ``signoff run``, the
own checks and the hand-off views followed. No other run shared the machine
with it.

============================  ===========  ====================================
Part                          Time         Notes
============================  ===========  ====================================
1.1 start, synthesis to ECO   1 h 25 min   detailed route 42 min 28 s, 39.1 GB
1.2 ECO, patch to final       45 min       route 27 min 26 s, 38.9 GB
1.3 change, connect to views  34 min       route 22 min 10 s, 38.2 GB
copy, reference, sign-off     48 min       sign-off 46 min at -j 8
own checks, hand-off views    10 min       whole run 3 h 43 min
============================  ===========  ====================================

Databases
---------

Each database equals the one it repeats, by sha256:

============================================  =============  ===============
Database                                      Compared with  sha256
============================================  =============  ===============
start_1_1 .../backend/5_route.odb             run 030        equal
start_1_1 .../backend/5_eco.odb               run 030        equal
backend/7_5_route.odb                         run 030        equal
backend/7_6_eco.odb, 6_final.odb, 6_final.v   run 030        equal
metal/8_1_connect.odb                         run 032        equal
metal/8_2_route.odb, metal/6_final.odb        run 032        equal
metal/6_final.v, metal/6_final.def            run 032        equal
metal/6_final.gds                             run 032        date records only
============================================  =============  ===============

The two GDS files differ in 1,696 bytes, every one of them inside the date
fields of the library and structure header records (BGNLIB, BGNSTR), read
by a script over the GDS records. So the 1.1 start repeats run 025's, the 1.2 ECO run 030's, and the 1.3
change run 032's trial and run 033's rebuild. The connect stage took island
12, 33.2 um from the logic, and its four spares, and the route stage routed
the 10 nets in one round::

    [INFO FLW-0187] island 12, 33.2 um from the logic that the change joins
    [INFO FLW-0184] 4 spares used with every input on logic, 321 unused with every input tied
    [INFO FLW-0169] 74 non-default rules set aside, 0 of them on nets to route
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0170] 0 held wires written again by the router, 0 of them with other shapes
    [INFO FLW-0168] round 1: 10 nets routed, 0 held nets moved, 0 violations on them
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0181] 226417 start cells in place, fill and taps unchanged
    [INFO FLW-0190] 154.60 um of wire added on 10 nets, on M2 M3 M4 M5 V1 V2 V3 V4

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  frozen       14 of 14 items passed, 139 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  lvs          7 of 7 items passed, 271 s
    PASS  equiv        6 of 6 items passed, 827 s
    PASS  bench        16 of 16 items passed, 1665 s
    PASS  routing      6 of 6 items passed, 2372 s
    PASS  gatesim      24 of 24 items passed, 2596 s
    PASS  drc          3 of 3 items passed, 2729 s
    PASS  rtl          6 of 6 items passed, 2772 s
    PASS  goals        10 of 10 items passed, 0 s
            note: nets_rerouted = 10, with no bound
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ers_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: 8 passed, 0 failed
    LEF CHECK PASS: ers_slice, CLASS BLOCK, 356.346 x 180.09 um, 1368 pins on the notes' edges, layers and order, 9 routing layers obstructed but for the pin openings

The excerpt leaves out the other 16 checks that passed (size, structure,
placement, parasitics, electrical, corners, grid, exceptions, constrained,
clocks, sdc, coverage, crossings, macros, power, ir and mutants). The
antenna check is N/A, since the kit has no antenna rules. The hand-off
step after the own checks did not make the release copy again and left
``build/signoff_backend`` as the run wrote it (report.json at 04:47, the
end of the sign-off), which run 033 had lost (4870521).

The record of 5bf2450 holds its figures: against release 1.2's, synth_cells
(54,297, the patched RTL's reference netlist), wire_length_um (769,806) and
power_mw (162.613, an estimate) changed, and the other 14 are equal.
``signoff run signoff/ers_slice.toml --release -j 8 --out
build/signoff_release``, from a clone of 5bf2450 on this run's build folder,
then ended in 46 min::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       14 of 14 items passed, 165 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ers_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared this run's figures with ``runs/signoff.csv`` as
5bf2450 holds it.

Figures
-------

============================  ===============  ===============
Figure                        run 030 (1.2)    run 036 (1.3)
============================  ===============  ===============
setup at SS                   +31.2 ps         +31.2 ps
hold at FF                    +2.1 ps          +2.1 ps
port skew, core_clk at SS     35.4 ps          35.4 ps
clock slew at TT              32.3 ps          32.3 ps
slew at SS, worst             308 ps           308 ps
VDD, VSS drop                 2.01%, 2.92%     2.01%, 2.92%
cell area                     9,573.0 um2      9,573.0 um2
power                         162.6 mW         162.6 mW
power outside the macros      30.39 mW         30.39 mW
clock power                   8.46 mW          8.46 mW
wire length                   769,654 um       769,806 um
synthesized cells             54,462           54,297
cells neither buffer nor tie  51,182           51,011
cells added, removed          1,023, 0         0, 0
cells moved, resized          0, 14            0, 0
nets rerouted                 2,767            10
timeout replay latency        6 cycles         6 cycles
============================  ===============  ===============

Power figures are estimates: the macros have typical views alone. Synthesized
cells and cells neither buffer nor tie are the sign-off's figures of
files.synth, the reference netlist: 1.2's netlist in run 030 and the patched
RTL's in run 036. The layout of 1.3 holds 1.2's cells: run 036's final database has 2,668
hold cells (271.5 um2) by ``scripts/hold_cells.tcl``, as run 030's had.

Run 036's sign-off reads the setup of the range result's valid bit
(u_ack.word_valid) at SS as +50.6 ps, from acked[0] through the S = A
compare, against +140.8 ps in run 030's. Its port-input hold at SS moved:
func +23.1 ps at qm_hoq_count[25] (run 030: +25.3 ps on another path) and
shift +7.4 ps at scan_in[7] (run 030: +10.0 ps). The sign-off counts the
input budgets from the register nearest the mean clock arrival, and with
the mean 0.004 ps later it took u_egress.skid_q[506] in place of
u_replay_buffer.g_slice[0].g_bank[2].u_sram.wdata[42]. The hold at FF, which
binds, is +2.1 ps in both.

Not checked
-----------

The antenna check is N/A, since the kit's technology LEF has no antenna
rules, and the route stage's own check_antennas found 0 violations. The
protocol models are not part of make signoff; run 034 ran both on the
patched model.
