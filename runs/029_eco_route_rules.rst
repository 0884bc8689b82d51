.. ---------------------------------------------------------------
.. 029_eco_route_rules.rst  Route stage that meets the rules between wires
.. ---------------------------------------------------------------

Route stage that meets the rules between wires
==============================================

Run 028's route stage held every untouched net as a special net with copies
of its shapes, and the sign-off's routing check then found 545 violations
between a routed and a held wire: every one of the 545 pairs names one net
that the stage routed and one that it held (read against the routed nets'
guides in run 028's database). The detailed router applies neither corner
spacing nor the end-of-line rules of M2 to M4 against a special wire. This
run tried three ways to make it see them, moved the reset tap of the patch
to a net of the reset tree, and moved the repair stage ahead of the route,
so that the ECO routes once. All ran on run 025's own build folder as the
start, as in run 028, with the RTL of fb696c4.

Attempts at the route
---------------------

1. A pass of the detailed router that rips up only nets in violations, on
   run 028's restored database with every wire regular (``detailed_route
   -single_step_dr`` and two steps of ``drt::step_dr`` in that mode). Both
   steps ended at once: the router holds no violations when it starts from a
   routed database, so it found no worker to run. Its track assignment
   still rewrote 74 nets, and the standalone check of the same router
   (``drt::check_drc``) counted 1,467 violations over the whole die in 306
   s at 35.6 GB, among them many between 1.1 wires far from the patch,
   which the 1.1 layout passed at sign-off. Neither serves.
2. The held nets left regular with their wires and without guides, the
   routed nets with their guides and without wires, on run 028's routed
   database (a working copy): the router counted the rules between the
   held and the routed wires, and its violations fell 14,653, 897, 545, 234,
   215 and then stayed at 209 from the sixth iteration to the eleventh, at
   36.8 GB and 15 min for each of the first two iterations. It was
   stopped there.
3. The same in the flow (``flow/scripts/held_route.tcl`` with rounds): the
   global route runs with the held nets marked special and their shapes as
   obstructions, and the detailed route with them regular. On the repaired
   database of this run (2,721 nets to route, 64,333 held): 14,910 and 744
   violations in the first two iterations, then 215 from the fifth to the
   eighth. The 215 were 212 metal spacing and 3 end-of-line keep-out, all
   but a few between a net of the clock tree that has a non-default rule
   (double spacing) and a supply rail or a neighbour, all over the die (x 8
   to 350 um), where the 1.1 layout passes sign-off. 77 held nets had been
   moved, the clock nets among them, and the next round would have routed
   83 nets of the tree again. It was stopped.
4. As 3, with the 74 non-default rules set aside while a round runs and put
   back after it.
   The detailed router then ended with no violation: 14,606, 538, 250, 17,
   7, 7 and 0 in seven iterations, 31 min 51 s at 8 threads and a peak of
   38.6 GB, with no overflow in the global route (2.81% of its capacity in
   use). One round served. The stage counted 78 held nets whose wires the
   router had written again (the 74 nets of the rules and four others); a
   comparison of their shapes with the repaired database's found every
   one unchanged. The stage now compares the shapes of each rewritten held
   wire and counts as moved only those whose shapes differ (FLW-0170).

Form 4 is the route stage as committed. A violation left after a round that
names a routed net sends every signal net it names to a further round, up to
three; the stage stops if violations on routed nets remain after the third
(FLW-0168). The reader of the router's report stops on a line that it does
not know, and is seen to do so on ``tests/cases/route_report_unparsed.rpt``.

Reset tap
---------

The patch read the core reset at the QN net of the reset register, the root
of the reset tree, and its eight loads there made a 1.1 path through the
tree 57.7 ps short of setup before the swaps in run 028. The patch stage now
puts a buffer of its own (eco_reset_tap, BUFx4f) on the net of the tree
whose driver stands nearest the centre of the changed registers, among nets
of at most 16 loads, and the patch reads the reset behind it. The tree is
made of buffers alone, so every net of it carries the QN polarity; the
search follows buffers only and stops (FLW-0149) when the root drives none,
which ``tests/cases/patch_reset_tap_missing.tcl`` shows. Here it took
net13822, driven by place13828 (BUFx5) at (200.07, 114.48) um, which had one
load.

Repair ahead of the route
-------------------------

The repair stage now runs on the stitched database under the placement
estimate, ahead of the one route, so that the nets it changes are routed
with the patch's (stage 7_4; the route is stage 7_5). Nets among 1.1 cells
alone are dont_touch and 1.1 cells take their own size back afterwards. Its
hold margin is the 1.1 flow's 10 ps.

=============================  ===========  ==========
func, placement estimate       Setup (ps)   Hold (ps)
=============================  ===========  ==========
before the repair              -17.27       -23.61
after the repair               +10.19       -11.51
with start sizes restored      -13.31       -11.51
=============================  ===========  ==========

The repair put 40 buffers in 12 nets for slew and wire length (the new scan
links), 8 hold buffers, and changed three cells (one larger, two in
flavour); the larger was a 1.1 cell and took its size back. The worst setup
path is the register read: the 1.1 read select, whose last stage now feeds
the patch's AO21 (eco_patch_106) ahead of reg_rdata[9]. The hold left is at
register files 0 and 1 (wdata_in[56] from header_meta[56]), 1.1 paths among
1.1 cells alone that passed at sign-off in run 025.

After the route, the swap stage read the extracted database: setup -26.61
ps and hold -3.40 ps before it, +4.28 ps and +2.07 ps after it, with 12
cells to faster flavours for setup, 4 to slower ones for hold and 1 for
slew. Its setup target is 2 ps, where it stopped.

Sign-off of the trial
---------------------

``make gds`` then built the final database and GDS, and ``signoff run
signoff/ers_slice.toml -j 8`` ran every check on that build folder in 44
min. It ended SIGNOFF FAIL with 29 checks passing and one failing, record:
the new figure bench_timeout_replay_cycles is not in ``runs/signoff.csv``,
and setup reads 0.004278 ns against the recorded 0.032411 ns, since
``--record`` writes the figures only in a release run. Every other check
passed, frozen among them (placement, pins, pin order and outline: 0
changes), and lvs, routing (0 violations), drc, equiv (6 of 6 against the
reference netlist), gatesim (24 of 24), crossings, clocks, slack,
electrical, ir and power. ``make own-checks`` on the same build passed 8 of
8, the scan shift simulation on the stitched and the final netlists among
them. This is not a sign-off of 1.2: the start was run 025's build folder,
not a rebuild, and the stages ran from this working tree.

==========================  ===============  ===============  ===============
Figure                      run 025 (1.1)    run 028 trial    run 029 trial
==========================  ===============  ===============  ===============
setup at SS                 +32.4 ps         +2.6 ps          +4.3 ps (a)
hold at FF                  +2.2 ps          -40.3 ps         +2.1 ps
port skew, core_clk at SS   37.8 ps          38.2 ps          35.4 ps
clock slew at TT            32.3 ps          32.3 ps          32.3 ps
slew room at SS             9.5 ps           (fail)           12.0 ps
VSS drop                    2.92%            (not run)        2.92%
cell area                   9,449.1 um2      (not run)        9,573.0 um2
power outside the macros    30.25 mW         (not run)        30.39 mW
clock power                 8.39 mW          (not run)        8.46 mW
cells_added                 (none)           973              1,023
cells_removed               (none)           0                0
cells_resized               (none)           55               6
cells_moved                 (none)           0                0
nets_rerouted               (none)           2,536            2,767
routing violations          0                545              0
==========================  ===============  ===============  ===============

(a) +31.2 ps with the swap stage's setup target at 30 ps (below).

Power figures are estimates: the macros have typical views alone. The
1,023 added cells are the patch's 591 (the reset tap among them), nine
clock leaf buffers, 48 repair buffers and the 375 spares. The worst setup
path runs from reg_addr[2] through the 1.1 read select and the patch's mux
to reg_rdata[9]; hold at FF is the 1.1 path from write_row_q[0][10] to the
address of an SRAM of slice 1, as in run 025.

Setup target of the swap stage
------------------------------

The swap stage brings each endpoint to its setup target of 2 ps, which left
+4.3 ps on the register read. Run again on the same routed database
(7_5_route.odb) with a target of 30 ps, near 1.1's +32.4 ps, it read setup
+31.19 ps and hold +2.07 ps in func at the end under its own extraction,
with 34 cells to faster flavours for setup (12 with 2 ps) and the same four
to slower ones for hold. With 2 ps its own figures (+4.28 ps, +2.07 ps)
equalled the sign-off's. The target is now 30 ps. Finish and GDS then ran
on that database (build/t30), and a whole ``signoff run`` of a copy of the
configuration naming them ended as the first: 29 checks passed and record
failed, here because ``runs/signoff.csv`` has no row for the copy's name.
Setup read +31.2 ps at SS (reg_addr[2] to reg_rdata[3]), hold +2.1 ps at FF
on the same 1.1 path, 14 cells resized (flavours), and every other figure of
the table above unchanged. Against run 025 the setup margin is then 1.2 ps
smaller.

What stays open
---------------

- The release run: one ``make signoff`` of one commit from a fresh clone
  into an empty build folder, which rebuilds the 1.1 start, runs the ECO and
  records the figures, then ``signoff run --release``. The trial's only
  failing check, record, is what ``--record`` writes in that run.
- The rebuild of the start by ``make start`` in an empty folder, and its
  repeat of run 025's figures, comes with the release run.
- The register read keeps the patch's mux after the 1.1 read select; the
  setup margin there rests on threshold swaps of the read select's cells.
