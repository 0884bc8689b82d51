.. ---------------------------------------------------------------
.. 027_leaf_buffer_trials.rst  Smaller clock leaf buffers
.. ---------------------------------------------------------------

Smaller clock leaf buffers
==========================

Every buffer of the release flow's clock tree is a BUFx12, the leaves too.
In run 025's tree database the 585 leaf buffers drive a median of 12 sinks
(at most 23), and its power check puts 7.42 mW of the 8.39 mW of clock
power in the 1,280 tree buffers. A leaf with 13 sinks on the worst setup
path of run 025 loads its BUFx12 with 7.6 fF. These trials keep the root
and the tree levels on BUFx12 and give the leaves a smaller buffer
(``-tree_buf`` BUFx12, ``-sink_clustering_buffer`` and ``-buf_list`` with
the smaller cell):

* A: BUFx6f leaves
* B: BUFx4 leaves

Each ran the tree, repair, shift-hold and global-route stages
(``GR_ONLY=1``) on run 025's scan database at 6 threads, beside CI. Clock
power was read on each tree database as in run 026: placement estimate,
func SDC, propagated clocks and ``report_power -corner ss`` with the
tool's default activity. Hold cells were counted by
``scripts/hold_cells.tcl``.

Results
-------

======================================  ==========  ==========  ==========
Figure                                  run 025     A (BUFx6f)  B (BUFx4)
======================================  ==========  ==========  ==========
tree buffers                            1,280       1,281       1,824
dummy loads                             713         710         1,069
clock power at SS, tree database        6.44 mW     5.41 mW     6.37 mW
hold cells, clock tree                  2,260       2,095       2,484
hold cells, shift hold                  2,369       2,220       2,628
hold cells, global route                2,660       3,010       3,215
of them port inputs                     1,140       1,178       1,273
of them macro inputs                    594         899         893
of them header stage                    544         479         534
setup at SS, global route               +12.87 ps   +21.61 ps   +24.08 ps
hold at FF, global route                +8.95 ps    +10.04 ps   +9.62 ps
clock pins over 55 ps at SS (GR)        1           0           8
global-route overflow                   0           0           0
======================================  ==========  ==========  ==========

Trial A takes 1.03 mW (16%) off the clock at the tree stage, all of it in
internal power (3.61 to 2.58 mW), and has no clock pin over 55 ps at global
route, where run 025 still had the middle station's group-0 gate at
61.6 ps. Setup at global route improves by 8.7 ps. BUFx4 leaves needed 544
more buffers and 356 more dummy loads to meet the tree's slew target, so
trial B saves almost nothing.

Trial A loses at hold. Its clock-tree repair leaves 655 cells on the port
inputs (1,074 in run 025), but at global route 934 port-input endpoints
stand below the repair's 10 ps again (worst -26.1 ps), and that repair
logs 790 inserted hold buffers where run 025's logged 62. The macro inputs
rise from 594 to 899 already at the clock tree. The clock arrivals of the
input slots and of the macros against their registers were not read, so
why both groups lose is not shown. A leaf buffer of a third of the drive
whose delay moves more between the placement estimate and the routed
wires would fit the port-input figures, but that is not measured.

Neither change is taken. Trial A points to the next attempt at the
clock power: read the slot and macro arrivals of its tree against run
025's, then try BUFx6f leaves with the input slots and the macros' write
registers kept on BUFx12. No detailed route was run.
