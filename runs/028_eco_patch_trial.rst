.. ---------------------------------------------------------------
.. 028_eco_patch_trial.rst  First trial of the 1.2 ECO on release 1.1
.. ---------------------------------------------------------------

First trial of the 1.2 ECO on release 1.1
=========================================

Release 1.2 adds the replay timer to the routed database of release 1.1 as a
functional ECO (``mk/patch.mk``). This trial ran the patch, placement and
scan stages through ``make signoff`` and the later stages by hand, with the
RTL of fb696c4 and the flow that landed at ff4f4cf, to learn where the flow
stands before a release run. The routing forms before the last, and the
first form of the timer, ran from working copies. The trial reached a
routed database without the repair stage, and a sign-off run of part of the
checks on it, which is not a sign-off of 1.2.

Start
-----

The start was run 025's own build folder, the release 1.1 build of 257538a,
copied into ``build/start_1_1/src/build``. The 1.1 flow's make found every
stage up to date there, by the content of its inputs. A rebuild by ``make
start`` from the files of 257538a in an empty folder reached its route stage
and was then killed by the machine's memory limit (34.7 GB in the route,
beside an ECO detailed route of 15 GB). The repeat of run 025's figures by
the rebuild is therefore not shown yet.

Patch
-----

The reference netlist is the 1.2 RTL synthesized by ``make synth`` with the
settings of 1.1: 54,486 cells, 51,182 logic cells and 10,705 flops (1.1:
53,937, 50,694 and 10,638). The patch (``flow/eco/timer_patch.v``) maps to
590 cells and 69.4 um2, 67 of them flops. The patch stage reported::

  [INFO FLW-0148] 10697 registers of the reference netlist found
  [INFO FLW-0142] patch: 52 registers changed, 67 added, 590 cells added, 710 nets touched

The changed registers are reg_rdata (32), reg_error, u_regs.nack_event,
u_ack.word_valid, u_ack.word_nack and u_ack.word_seq (16). No 1.1 cell is
removed. ``signoff run --only equiv`` of the patched and stitched database
(7_3_scan.odb) against the reference netlist passed with 6 of 6 items in
52 s, with scan_en held at 0.

Placement and scan
------------------

All 74,337 start cells were locked, and every stage found them in their
places. The largest step of a new cell from its starting point to a legal
site was 7.05 um. Eight new leaf buffers took 59 of the 67 new flops, and
five 1.1 leaves took one to three each. The spare stage placed 375 cells in
25 islands. The 67 flops went into the chains with 3,230.9 um of scan wire
to their neighbours, and the chain check passed with chains of 668 to 670
flops (1.1: 664 and 665).

Timing under the placement estimate
-----------------------------------

The first form of the timer took the in-range result of the range check
into its expiry. The repair stage's first report on the patched layout read
-324.29 ps of setup at SS at u_ack.word_timeout and u_ack.word_seq. The
timer now reads register outputs alone and expires in a cycle without a word
on the ack pin register (interface, section 6.3), which moved the restart
after an ack by one cycle. With it the new and changed endpoints read:

=======================  ====  ==========  ==========
Endpoints                Pins  Setup (ps)  Hold (ps)
=======================  ====  ==========  ==========
u_ack.word_seq           16    +281.5      +40.1
u_ack.word_valid         1     +126.7      +108.1
u_ack.word_nack          1     +524.5      +69.2
u_ack.word_timeout       1     +539.1      +106.7
reg_rdata                32    -26.2       +50.0
reg_error                1     +306.0      +100.2
u_regs.nack_event        1     +448.6      +42.4
u_replay_timer.count_q   16    +472.1      +57.0
u_regs.timeouts          32    +524.4      +43.8
u_regs.timeout_event     1     +875.4      +71.9
cfg_replay_timeout       17    +621.4      +61.7
=======================  ====  ==========  ==========

The estimate reads -44.90 ps at u_regs.grants through the reset tree, a 1.1
path that passed at sign-off in run 025, so these figures are pessimistic.
The repair stage's first form set every start cell dont_touch and stopped
with RSZ-3006 when it had to buffer ahead of a start flop's SI. It now holds
the nets among start cells and gives a start cell its size back after the
repair. That form has not run.

Routing
-------

The route stage must route only the nets that touch new cells and keep every
other wire. Six forms were tried on the stitched database:

1. A detailed route after an incremental global route reran every net in
   its first iteration (295,443 vertical wires in track assignment, 10% of
   the die in 2 min 46 s), so it was stopped.
2. Held nets made special with their wires attached: the detailed router
   converged (385, 23, 17, 0 violations) but deleted the regular wires of
   all 66,193 held nets, which the stage's comparison caught (FLW-0162). The
   first such run also crashed in dbITerm::setAccessPoint, on the access
   points that the 1.1 route had stored. They are now removed first.
3. Held wires detached and copied as special wires (1,202,787 shapes), 811
   nets to route: 4,892, 3,046, 2,482, 2,254 and 2,140 violations in the
   first five iterations, at about four minutes each. It was stopped.
4. As 3, with the 1,324 nets whose wires below M4 cross a new cell routed
   again as well (2,135 nets): 6,595 and 1,704 violations in two iterations
   (``-droute_end_iter 1``), with every held wire restored exactly.

The violations of form 4, by type: 816 end-of-line keep-out, 438 shorts,
200 metal spacing, 142 end-of-line spacing, 67 cut spacing, 23 rechecks, 17
cut shorts and 1 corner spacing. 1,398 of the 1,704 lie between x 180 and
200 um, where the patch's 590 cells stand in one cluster near the die centre
above the wall (doc/images/ers_slice_eco_cells.png), routed among wires that
may not move. The global route of form 4 read 1.48% of its capacity in use:
it does not count the special wires of signal nets, so its guides ran
through tracks that the held wires fill. Two more forms followed:

5. As 4, with every held wire shape standing in the global route as an
   obstruction (543,273 of them), which took the global route's capacity
   from 6,458,627 to 5,420,515 tracks: 4,313 violations after the first
   iteration. It was stopped there.
6. As 5, with two sites of padding on each side of every new cell (largest
   step to a legal site 10.38 um, scan wire 3,189.7 um) and the nets with
   a wire below M5 over a new cell routed again (1,752 nets, 2,566 in all):
   5,188 and 834 violations in two iterations, 29 min at 12 threads and
   32.8 GB. Of the 834, 437 are end-of-line keep-out and 554 lie on M2,
   and 616 still lie between x 160 and 200 um.

Form 6 is the flow as committed (ff4f4cf). Its run with the stage's 64
iterations converged: 5,188, 834, 625, 50, 13, 13, 2 and 0 violations in
eight iterations, 35 min at 6 threads and 32.1 GB. All 64,438 held nets took
their own wires back unchanged, and no start cell moved.

Sign-off of the routed trial
----------------------------

The repair stage was not run, for lack of time. The threshold-swap stage
(flow/scripts/eco.tcl) ran on the routed database directly, then finish and
GDS, and ``signoff run`` with a copy of the configuration pointing at that
build (files.synth the reference netlist, [frozen] start the 1.1 database)
ran the checks below at 6 threads. The swap stage took func setup from
-57.68 ps to +2.59 ps, with 82 cells to faster flavours. The worst path
before it ran from the core_rst register through the reset tree to
u_regs.grants: the patch reads the reset at the QN net of that register,
the tree's root, which gained a load and was routed again. Hold stayed at
-40.29 ps, since no cell on the two failing paths had a slower flavour to
take, and 11 drivers stayed over the slew limit.

===========  ======  ==============================================================
Check        Result  Items
===========  ======  ==============================================================
frozen       pass    placement, pins, pin order and outline, 4 of 4
equiv        pass    final netlist against the reference netlist, 6 of 6
structure    pass    7 of 7
placement    pass    4 of 4
clocks       pass    16 of 16, clock slew and port skew in both modes
slack        fail    setup passes; hold -40.3 ps at FF on 2 endpoints,
                     u_regs.timeouts[23] to middle_q[179]/SI (a new scan link)
electrical   fail    58 pins over the slew limit at SS, worst 573.3 ps at
                     u_regs.timeouts[12]/SI, on the new scan links
lvs          fail    1 short, _27234_ to u_meta_store.g_bank[7].u_rf.rdata[27]
routing      fail    4 of 15; 545 violations, 454 of them corner spacing on M2
                     to M4, 80 end-of-line, 4 spacing, 1 short (the lvs short)
drc          fail    3 of 6; 38 M2.S.6 and 129 M3.S.6 (corner spacing), 14
                     M4.S.2, all around the patch
===========  ======  ==============================================================

Its figures against run 025 (release 1.1):

==========================  ===============  ===============
Figure                      run 025 (1.1)    run 028 trial
==========================  ===============  ===============
setup at SS                 +32.4 ps         +2.6 ps
hold at FF                  +2.2 ps          -40.3 ps
port skew, core_clk at SS   37.8 ps          38.2 ps
clock slew at TT            32.3 ps          32.3 ps
cells_added                 (none)           973
cells_removed               (none)           0
cells_resized               (none)           55
cells_moved                 (none)           0
nets_rerouted               (none)           2,536
==========================  ===============  ===============

The 973 added cells are the patch's 590, the eight leaf buffers and the 375
spares, and the 55 resized cells are the swap stage's flavour changes. The
setup margin left is where the swaps stop (the reset-tree path), and it is
not comparable with 1.1's until the reset is read from a leaf.

The hold and slew misses lie on the new scan links, which run up to the
far chains that the balance of lengths sends new flops to and are neither
buffered nor delayed without the repair stage.

The routing check finds what the route stage's detailed router did not:
its last iteration reported no violation, but the check counts 545 on the
restored database, between x 146 and 200 um around the patch. Against a
special wire the router does not apply the corner-spacing and end-of-line
rules that hold between two regular wires, so a routed net can stand closer
to a held wire than the deck allows once that wire is regular again. The
held copies hide those rules, and a final pass that sees the held wires as
regular is needed. The drc check finds the same corner spacing in the
GDS.

Open
----

* A route stage that holds wires and still meets the rules between regular
  wires (545 routing violations and one short in this trial), and the repair
  stage on the routed database with its own route.
* The reset: the patch should read it from a leaf of the reset tree near
  its cluster, not at the root register's QN net.
* A whole sign-off run of the ECO with [frozen] judged, and the release
  run.
* The rebuild of the start by ``make start`` in an empty folder, with its
  figures against run 025.
