.. ---------------------------------------------------------------
.. 030_release_1_2.rst  Release 1.2 sign-off run
.. ---------------------------------------------------------------

Release 1.2 sign-off run
========================

This run built e4ad804 from a fresh clone into an empty build folder with
``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8 --record"``,
in one pass, with the pending list empty. ``make start`` rebuilt release
1.1's routed database from the files of 257538a in ``build/start_1_1``, the
ECO stages 7_1 to 7_6 added the replay timer to it, and finish, GDS, the
whole ``signoff run``, the own checks and the hand-off views followed. It is
the first run of the committed ECO flow from end to end: run 029 had tried
its stages on run 025's build folder, before the route stage compared held
wires by their shapes and before the swap stage's setup target was 30 ps.

============================  ===========  ====================================
Part                          Time         Notes
============================  ===========  ====================================
1.1 start, synthesis to ECO   1 h 24 min   detailed route 43 min 58 s, 39.0 GB
1.2 ECO, patch to GDS         50 min       route 29 min 11 s, 38.8 GB
sign-off                      38 min       -j 8, CI ran beside it
own checks, hand-off views    9 min        whole run 3 h 03 min
============================  ===========  ====================================

The start
---------

The rebuilt start is run 025's: global route ended with setup at +12.87 ps
and hold at +8.95 ps, the swap stage of 1.1 took hold to +2.18 ps with setup
at +32.41 ps, and both ``5_route.odb`` and ``5_eco.odb`` have the sha256 of
those in run 025's build folder, which run 029 had used as its start.

The ECO
-------

Every stage repeated run 029's figures. The patch added 591 cells (52
registers changed, 67 added) with its reset tap on net13822, placement
gave nine groups of new flops a clock leaf buffer of their own and legalized the
new cells with a largest step of 8.23 um, and the 16 chains took the 67 new
flops at 668 to 670 flops each. The repair under the placement estimate
took func setup from -17.27 to -13.31 ps and hold from -23.61 to -11.51 ps
with 48 buffers. The route held 64,333 nets and routed 2,721 in one round::

    [INFO FLW-0169] 74 non-default rules set aside, 1 of them on nets to route
    [INFO DRT-0199]   Number of violations = 14606.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0170] 78 held wires written again by the router, 0 of them with other shapes
    [INFO FLW-0168] round 1: 2721 nets routed, 0 held nets moved, 0 violations on them
    [INFO FLW-0144] every one of 74337 start cells keeps its place

The swap stage then read the extracted database at setup -26.61 ps and
hold -3.40 ps, and ended at +31.19 ps and +2.07 ps with 34 setup swaps, 4
hold swaps and 1 slew swap, as run 029 did with the same target.

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed, 163 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ers_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: 8 passed, 0 failed
    LEF CHECK PASS: ers_slice, CLASS BLOCK, 356.346 x 180.09 um, 1368 pins

The record of 53fb611 holds its figures. ``signoff run
signoff/ers_slice.toml --release -j 8 --out <own folder>``, from a clone of
53fb611 on this run's build folder, then ended in 36 min::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ers_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared this run's figures with ``runs/signoff.csv`` as
53fb611 holds it.

The frozen check compared the final database with the 1.1 routed database
of the start: placement, pins, pin order and outline, 0 changes. The goals
read cells_moved 0 (at most 0), cells_added 1,023, cells_removed 0,
cells_resized 14 and nets_rerouted 2,767. The 14 resized cells are 1.1 logic
cells that took another threshold flavour of the same cell, 13 of them a
faster one, read by comparing the masters of ``5_eco.odb`` and
``6_final.odb``. The same comparison lists 747 fill and decap cells, which
the ECO takes out and fills again.

============================  ===============  ===============
Figure                        run 025 (1.1)    run 030 (1.2)
============================  ===============  ===============
setup at SS                   +32.4 ps         +31.2 ps
hold at FF                    +2.2 ps          +2.1 ps
port skew, core_clk at SS     37.8 ps          35.4 ps
clock slew at TT              32.3 ps          32.3 ps
slew at SS, worst             310.5 ps         308 ps
VDD, VSS drop                 2.01%, 2.92%     2.01%, 2.92%
cell area                     9,449.1 um2      9,573.0 um2
hold cells                    2,660            2,668
power                         162.5 mW         162.6 mW
power outside the macros      30.25 mW         30.39 mW
clock power                   8.39 mW          8.46 mW
synthesized cells             53,913           54,462
logic cells in the layout     50,694           51,182
wire length                   762,832 um       769,654 um
timeout replay latency        (no timer)       6 cycles
============================  ===============  ===============

Power figures are estimates: the macros have typical views alone. Hold
cells are counted by ``make hold-cells`` on the run's databases: 2,668 in
each of 7_4_repair, 7_5_route, 7_6_eco and 6_final, the repair's eight hold
buffers all in the scan-input group (119 to 127).

The worst setup path is the register read, reg_addr[2] to reg_rdata[3],
where the 1.1 read select feeds the patch's mux. Its margin rests on the
swap stage's threshold swaps of 1.1 read-select cells.

Not checked
-----------

The bench step for a timeout below the round trip (run 031) came after this
run, so the gatesim check ran the bench without it. The protocol models were
not run again; they leave the timer out.
