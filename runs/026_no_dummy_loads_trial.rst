.. ---------------------------------------------------------------
.. 026_no_dummy_loads_trial.rst  Clock tree without dummy loads
.. ---------------------------------------------------------------

Clock tree without dummy loads
==============================

The tree builder balances its branches by hanging dummy loads on them. The
tree database of the release flow (run 025, 257538a) holds 713 of them
(``clkload*``: inverters from INVx1 to INVx13, 19 BUFx12 and 36 CKINVDC
cells), 55.3 um2 of cells that only load the clock. This trial builds the
tree with ``clock_tree_synthesis -dont_use_dummy_load`` and nothing else
changed, on run 025's scan database, then runs the repair, shift-hold and
global-route stages (``GR_ONLY=1``). The back-end stages ran at 6 threads,
and run 025 at 8, since run 025 was routing beside it.

Clock power was read on each tree database in a session of its own: the
placement estimate, the func SDC, propagated clocks and ``report_power
-corner ss`` with the tool's default activity. These figures compare the two
trees with each other and are not the sign-off's workload figure.

Results
-------

Hold cells were counted by ``scripts/hold_cells.tcl``. Run 025 keeps no
global-route database, and its routed database holds the cells of its
global route, since the detailed route and the ECO add none.

====================================  ==============  ==============
Figure                                run 025         no dummy loads
====================================  ==============  ==============
dummy loads in the tree               713             0
clock power at SS, tree database      6.44 mW         5.98 mW
header endpoints below 10 ps          400             508
worst port input before repair        -62.7 ps        -73.9 ps
hold cells, clock tree                2,260           2,379
hold cells, shift hold                2,369           2,485
hold cells, global route              2,660           2,855
of them header stage                  544             789
of them port inputs                   1,140           1,126
setup at SS, global route             +12.87 ps       -0.40 ps
hold at FF, global route              +8.95 ps        +8.50 ps
worst clock-pin slew at SS, GR        61.6 ps         67.3 ps
====================================  ==============  ==============

The tree without dummy loads takes 0.46 mW (7%) off the clock at the tree
stage and 55 um2 of cells out, but the header stage's branch is no longer
padded to the input slots' arrival. The clock-tree repair then finds 108
more header endpoints below its margin and puts 109 more cells on them, and
the global-route repair logs 342 inserted hold buffers in func (RSZ-0032)
where run 025's logged 62. The saving in the clock is paid for with 195
more hold cells at global route and with setup, whose worst endpoint at
global route is the enable of a buffer-write station gate (slice 3, channel
1, -0.40 ps). The gate of the middle station's group 0 stays the worst
clock pin.

The change is not taken. Removing the dummy loads moves the balancing cost
from the clock into hold cells, where the release aims to recover both. No
detailed route was run.
