.. ---------------------------------------------------------------
.. 012_place_station_columns.rst  Station columns and clock-tree trials
.. ---------------------------------------------------------------

Station columns and clock-tree trials
=====================================

Run 010 left the stations of the flit path where the placer put them: the
input slots spread from x 3 to 282 um and the output stage from x 62 to 352 um,
so the port registers stood up to 264 um from their pins and their gated clock
branches spanned most of the die. The sign-off of run 010 measured 93.4 ps of
port-register skew against 62.5 ps, with the input slots late behind their
clock gates. These trials ran on the RTL of d8adf03 (the bridge fix), with the
frozen outline, from ``make place`` and ``make cts`` and from scratch scripts
that stop after global route. None of them was routed in detail.

Station columns
---------------

place.tcl now packs the flops of a station into a column at a fixed x, each
flop in the row of its lane's pins, fixed through global placement and
released before legalization. Two variants were judged at placement and global
route.

======================================  ===============  ==========================
Variant                                 Func WNS placed  Global route
======================================  ===============  ==========================
run 010, no columns                     +59.5 ps         0 overflow after 7 extra
                                                         iterations
all five stations in columns            +95.1 ps         1,871 overflow after 2
                                                         iterations, 20 extra
                                                         iterations did not clear it
input slots and output stage only       +63.9 ps         318 congested cells after 2
                                                         iterations (without a
                                                         clock tree)
======================================  ===============  ==========================

With every station in a column each lane runs straight from the header stage
at x 15 um to the middle station at mid-die and on to the east end, and the
lanes at the height of the metadata register files (y 88 to 120 um) must all
cross the four pairs on M6. The congestion report put 1,235 of its cells
around the pairs at x 120 to 140 and 200 to 240 um. With the header, middle
and east-end stations left to the placer the same two iterations left 318
cells, and the columns of the port registers alone were kept.

Clock tree on the columns
-------------------------

The tree's own estimate (``scripts/clock_report.tcl`` on the tree stage's
database, placement parasitics) for three trials on the full columns:

==================================  ==========  ===========  ============
Trial                               Skew at SS  Port dev SS  Port dev FF
==================================  ==========  ===========  ============
stock tree, port offsets at SS/FF   67.3 ps     21.7 ps      12.7 ps
clock gates in pairs, 15 um         177.2 ps    44.2 ps      19.1 ps
gate pairs and macros moved up      168.3 ps    46.8 ps      19.9 ps
==================================  ==========  ===========  ============

Clustering the clock gates two at a time made the latency balancing of the
tree builder put the ungated register tree 60 to 70 ps late. Hanging each
macro four levels up the register tree, 30 ps ahead of its leaf at FF, cut the
macro inputs below the hold margin from 1,241 to 253 but loaded the trunk and
raised the rest of the tree by as much. Both were dropped. The stock tree
stays, with port registers judged early or late at both corners.

The hold endpoints below the margin before repair, by group, at a margin of
15 ps on the full columns: scan inputs 3,760, macro inputs 1,241, port inputs
1,094. At a margin of 10 ps the scan inputs fell to 766 and the repair to
3,470 delay cells, so the tree stage now repairs to 10 ps. On the port-column
placement that the next route uses, the tree stage reports:

==============  =========  ==========
Group           Endpoints  Worst
==============  =========  ==========
macro inputs    988        -107.8 ps
port inputs     1,094      -74.9 ps
scan inputs     1,693      -72.5 ps
east-end        313        -48.1 ps
header stage    121        -4.3 ps
==============  =========  ==========

with 4,159 delay cells inserted, 82.4 ps of register skew at SS and port
registers within 20.5 ps (SS) and 16.7 ps (FF) of the mean. Not checked: the
skew and hold after detailed routing, which the next whole run measures.
