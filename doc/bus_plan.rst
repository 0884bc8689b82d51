.. ---------------------------------------------------------------
.. bus_plan.rst  Wide buses of ers_slice as placed and routed
.. ---------------------------------------------------------------

====================
Picotee-ERS bus plan
====================

1 Buses
=======

ers_slice moves one 576-bit flit per cycle from the qm\_ pins on the west edge
to the mac\_ pins on the east edge, writes it into the replay-buffer wall along
the south edge, and reads it back from the wall on a replay. Five wide buses
carry this traffic. Their registers are clock-gated stations (ers_station),
and the header, middle and east-end stations have one clock gate for each
slice group (ers_sliced_station). Each stage from one station to the next is
one cycle of core_clk (1.25 ns).

Release 1.4 is laid out by the full flow from its own RTL on the frozen
outline, pins and pin order, so every station, repeater and wire below is
placed and routed anew. Every figure in this plan is that of run 037, the
release run of 1.4, read from its stage logs, its final database and its
sign-off run.

The table gives the route of each bus.

==============  =====  ==============================================  ===========  ========================================
Bus             Bits   Route                                           Main layers  Registers on the way
==============  =====  ==============================================  ===========  ========================================
New flit        576    qm\_ pins to the input column, the header       M4 and M6,   input slots, header stage, middle
                       stage (section 2.2), then down and east to the  turns on M3  station, output stage
                       middle station over each slice group, then up   and M5
                       and east to the output column and the mac\_
                       pins
Buffer write    4x128  header stage down into the two channels of      M4 and M6,   write registers of the eight channels
                       each slice group, then onto the macros' M4      down on M3
                       pins                                            and M5
Replay read     512    macros to the read registers in the second      M3 to M6     read registers, east-end station,
                       channel of each group, the east-end station                  output stage
                       in or above that channel, then east to the
                       output column
Metadata read   46     register files on top of the wall to the        M4 and M6    east-end station, output stage
                       east-end header bits, then east to the output
                       column
Ack             18     north pins down to the ack register, then to    M2 to M4     ack register, range result
                       the range result
==============  =====  ==============================================  ===========  ========================================

The ack bus counts the 18 bits that the ack register takes from the 33 ack\_
pins (sequence number, nack flag and valid), and the metadata read the 46
header bits that the east-end station rebuilds. An expiry of the replay timer
enters the range result as a nack, after the ack register. The next table
gives the repeaters and the worst slack of each bus in run 037. Repeaters are
the buffers, inverters and delay cells between consecutive stations, summed
over the stages of the bus. The slacks are the worst of any stage of the bus
in func, in ps (section 4), and (e) marks a figure that rests on the macro
view.

==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========
Bus             Buffers  Inverters  Delay   Total    Setup SS     Setup FF     Hold SS      Hold FF
                                    cells
==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========
New flit        4,116    1,118      1,467   6,701    +247.4       +501.2       +27.7        +3.2
Buffer write    3,313    2,048      813     6,174    +502.8       +768.4       +40.0        +10.9 (e)
Replay read     1,171    512        1       1,684    +580.6       +824.6 (e)   +33.3        +8.9
Metadata read   163      0          0       163      +453.1 (e)   +696.5 (e)   +153.0       +86.8
Ack             25       22         17      64       +191.4       +392.7       +31.4        +12.4
==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========

Every station flop is an SDFH, whose only output is QN. On a stage without
logic, each bit leaves its launching station through one inverter, and these
inverters are counted with the repeaters because the database holds them on
the bus. Where logic follows the station, as behind the input slots and the
middle and east-end stations, the inversion is taken into that logic and the
stage has no such inverters. Most delay cells come
from hold repair, and 1,327 of the new-flit bus's 1,467 stand on its two west
stages.

2 Stations
==========

2.1 Port-register columns
-------------------------

The input slots and the output stage are the port registers of the flit path.
By design they stand as two columns beside the qm\_ and mac\_ pins, each flop
in the row of its lane's pin, so each port path is a few microns long and the
port registers of an edge share one short clock branch. Lanes 0 to 511 carry
the data and lanes 512 up the descriptor or header. The placement script
packs the input column eastward from 0.5 um inside the core's west edge and
the output column westward from 0.5 um inside its east edge. It puts the
clock gates of each column 1.5 um beyond it, at the height of lanes 144 and
432. The columns are fixed through global placement and released before
legalization. In run 037 the centres of the 1,118 input-slot flops lie
between x 3.3 and 15.5 um and those of the 1,119 output-stage flops between
x 345.4 and 353.1 um.

The middle station and the east-end station are left to the placer, and so
is the header stage. In run 037 the placer set the header data flops of
slices 0, 1 and 3 down beside the input column and those of slice 2 at x 175
to 205 um and y 71 to 106 um, near the south gate between slice groups 1
and 2. The cause was not looked into. With the middle and east-end stations in columns as well,
every lane at the height of the metadata register files had to cross them on
M6, and global route did not converge (run 012).

2.2 Stations as placed
----------------------

The table gives the centroid of each station's flops and the box that their
centres span in the final database of run 037, in um. The stations of the
flit path are also given by slice s (data bits 128s to 128s + 127), and the
east-end station by slice group.

==================  =====  ===============  ================  ================
Station             Flops  Centroid x, y    Span in x         Span in y
==================  =====  ===============  ================  ================
input slots         1,118  7.0, 127.6       3.3 to 15.5       88.4 to 167.5
header stage        575    61.1, 107.5      12.4 to 205.3     70.6 to 153.5
header, slice 0     128    18.5, 96.1       12.4 to 23.9      87.1 to 105.4
header, slice 1     128    22.3, 109.8      16.3 to 28.6      102.2 to 117.3
header, slice 2     128    187.2, 89.9      175.4 to 205.3    70.6 to 106.0
header, slice 3     128    22.4, 136.0      16.6 to 25.9      106.0 to 153.5
middle station      559    200.5, 94.1      56.8 to 336.7     49.0 to 123.3
middle, slice 0     128    64.9, 93.6       56.8 to 72.9      63.6 to 105.4
middle, slice 1     128    149.9, 87.1      145.6 to 153.6    57.9 to 107.3
middle, slice 2     128    247.6, 83.6      240.8 to 254.1    49.0 to 99.8
middle, slice 3     128    332.1, 109.5     327.0 to 336.7    92.5 to 123.3
output stage        1,119  350.7, 128.1     345.4 to 353.1    88.4 to 169.4
east-end, group 0   128    67.3, 80.5       63.6 to 73.3      51.2 to 104.9
east-end, group 1   128    151.9, 43.9      148.9 to 154.1    22.5 to 64.7
east-end, group 2   128    249.1, 57.6      246.2 to 252.1    23.4 to 99.2
east-end, group 3   128    333.6, 79.4      326.7 to 337.2    53.1 to 106.8
east-end, header    46     219.6, 92.9      210.5 to 227.4    88.2 to 96.5
ack register        18     203.9, 157.6     195.6 to 211.8    142.7 to 177.8
range result        52     213.5, 137.7     206.5 to 218.3    104.9 to 150.8
==================  =====  ===============  ================  ================

The input slots and the output stage of each slice span the same rows within
2 um (slice 0 from y 88.4 to 107.1 um, slice 3 from y 142.2 to 162.7 um), so
every slice leaves the block at the height at which it enters. The write
registers of six channels stand in their channels (y 42.3 to 76.0 um), while
those of the second channels of groups 2 and 3 reach y 91.4 and 89.2 um,
above the top of the wall at y 86.2 um. The read registers of groups 0 to 2
stand in the second channel of their group (y 4.5 to 69.3 um). Those of
group 3 spread from x 293.4 to 334.8 um and up to y 104.4 um, above the top
of the wall. The header stage spans x 12.4 to 205.3 um only because of slice
2, and the data flops of the other slices stand between x 12.4 and 28.6 um.

2.3 What the first bus plan did not keep
----------------------------------------

The first bus plan (Picotee-ERS specification, section 9.5) put every station
on a straight lane across the band: the header stage beside the west pins,
the middle station at mid-die, the east-end station at the east end of the
wall, and each lane at its pin height from edge to edge. Run 037 keeps the
registers at the two edges and most of the header stage beside the west
pins. The table compares the plan with the stations as placed.

==================  ==========================  ==============================================
Station             First bus plan              Run 037
==================  ==========================  ==============================================
input slots         at the qm\_ pins            column at x 3 to 16 um, each flop at its
                                                lane's height
header stage        beside the west pins        slices 0, 1 and 3 at x 12.4 to 28.6 um
                                                (centroids x 18.5 to 22.4 um), slice 2 at
                                                x 175.4 to 205.3 um
middle station      at mid-die, on the lanes    each slice over its own slice group
                                                (centroids x 64.9, 149.9, 247.6 and 332.1 um),
                                                at y 83.6 to 109.5 um, around the top of
                                                the wall
east-end station    at the east end of the      in or above the second channel of each group
                    wall                        (centroids x 67.3, 151.9, 249.1 and 333.6 um)
output stage        at the mac\_ pins           column at x 345 to 353 um, each flop at its
                                                lane's height
==================  ==========================  ==============================================

The lanes are therefore not straight between the port columns. A lane leaves
the input column at its pin height (y 88 to 168 um), reaches the header
stage, runs south and east to the middle station of its slice, and returns
north and east to the output column at its pin height. Between centroids the
crossing of the die falls into the stages from the input slots to the header
stage (74.3 um, drawn east by slice 2), from the header to the middle station
(152.8 um) and from the middle station to the output (184.3 um), and a
replay from group 0 crosses 331.1 um from the east-end station to the output
column. The port stages are 8.0 um (qm\_ pins to input slots) and 6.1 um
(output stage to mac\_ pins) long.

3 Layers
========

The flow routes signals on M2 to M7 and clocks on M4 to M7, and keeps M8 and
M9 for the supply mesh. The qm\_ and mac\_ pins stand on M4 and M6 in turn (288
pins each), and the ack\_ pins on M5 (16) and M7 (17). They stand where they
stood in every earlier release (Picotee-ERS integration notes, section 3).
The table gives the routed length by layer of the nets between the stations
of each bus in run 037, in um. A net that feeds two stations is counted in
each stage that it serves.

==============  ======  ======  ======  ======  ======  ======
Bus             M2      M3      M4      M5      M6      M7
==============  ======  ======  ======  ======  ======  ======
New flit        46,469  71,993  94,511  39,645  72,441  6,208
Buffer write    46,269  68,257  79,599  37,198  67,672  4,427
Replay read     26,897  42,255  42,508  27,722  40,647  3,513
Metadata read   4,105   4,696   9,035   5,492   16,931  2,002
Ack             588     1,127   332     16      2       18
==============  ======  ======  ======  ======  ======  ======

The new-flit bus runs mostly on M4 and M6 with its turns on M3 and M5, and
the metadata read mostly on M6. The buffer-write taps go down on M3 and M5
rather than M5 and M7, and the replay read leaves the wall on M3 to M6 in
about equal parts. The ack bus stays on the lower layers.

Global route of run 037 ended without overflow on any layer after 6 extra
iterations, at 20.21% of its capacity in use and with a peak of 375 of the
984 M6 tracks over the wall in use. Its detailed route went from 16,398
violations after the first iteration to 0 in seven iterations, in 54 min
28 s at 8 threads with a peak of 39.7 GB.

4 Stage timing
==============

The table gives every station stage of run 037 with the distance between the
centroids of its two stations, the repeaters between them (buffers, inverters
and delay cells) and the worst slack in func, setup and hold at SS and at FF,
in ps. Logic cells on a stage, such as the bank mux and the merge ahead of the
output stage, are not counted as repeaters. A stage from or to a port
includes the external delay of its interface (Picotee-ERS specification,
section 3.1). A stage is timed to the D pins of its flops, because the SI
pins of the scan flops are also timed in func and their paths do not belong
to the bus. Stages marked (e) start or end at an SRAM or register file. They
rest on the typical-only macro view, read with a 10% derate at both corners,
so their figures are estimates.

========================================  =============  =================  ========  ========  =======  =======
Stage                                     Distance (um)  Repeaters          Setup SS  Setup FF  Hold SS  Hold FF
========================================  =============  =================  ========  ========  =======  =======
qm\_ pins to input slots                  8.0            538 + 0 + 615      +247.4    +501.2    +57.4    +6.5
input slots to header                     74.3           443 + 0 + 712      +698.3    +966.1    +27.7    +3.2
header to middle station                  152.8          1,343 + 559 + 140  +341.9    +727.1    +96.7    +54.0
middle station to output                  184.3          1,233 + 0 + 0      +524.8    +818.9    +94.9    +42.3
output to mac\_ pins                      6.1            559 + 559 + 0      +441.3    +541.3    +78.8    +37.4
header to write 0, channel A              83.5           80 + 128 + 0       +845.3    +1020.6   +71.1    +40.9
write 0, channel A to SRAMs, group 0 (e)  37.6           128 + 128 + 0      +802.2    +991.7    +112.7   +22.4
header to write 0, channel B              50.0           137 + 128 + 0      +799.2    +991.6    +131.6   +78.4
write 0, channel B to SRAMs, group 0 (e)  36.8           128 + 128 + 0      +911.7    +1037.8   +99.1    +15.1
header to write 1, channel A              95.1           304 + 128 + 0      +730.8    +939.9    +117.3   +58.3
write 1, channel A to SRAMs, group 1 (e)  36.7           128 + 128 + 255    +751.4    +950.9    +169.2   +53.6
header to write 1, channel B              135.3          349 + 128 + 0      +712.9    +920.3    +142.0   +82.8
write 1, channel B to SRAMs, group 1 (e)  36.5           128 + 128 + 256    +647.9    +903.2    +162.1   +43.6
header to write 2, channel A              192.0          74 + 128 + 96      +835.3    +1021.8   +40.0    +26.2
write 2, channel A to SRAMs, group 2 (e)  36.9           128 + 128 + 110    +745.1    +951.2    +67.8    +10.9
header to write 2, channel B              231.8          143 + 128 + 96     +743.4    +957.9    +103.1   +63.0
write 2, channel B to SRAMs, group 2 (e)  37.5           128 + 128 + 0      +871.7    +1007.0   +140.7   +48.7
header to write 3, channel A              277.6          591 + 128 + 0      +508.5    +768.4    +262.6   +170.9
write 3, channel A to SRAMs, group 3 (e)  36.3           128 + 128 + 0      +788.9    +961.5    +147.9   +50.5
header to write 3, channel B              317.3          611 + 128 + 0      +502.8    +770.4    +278.2   +178.4
write 3, channel B to SRAMs, group 3 (e)  36.1           128 + 128 + 0      +848.3    +995.3    +144.9   +48.9
SRAMs, group 0 to read, group 0 (e)       25.8           0 + 0 + 0          +751.4    +867.2    +124.4   +148.0
read, group 0 to east-end, group 0        42.7           10 + 128 + 0       +914.0    +1063.4   +60.0    +24.5
east-end, group 0 to output               331.1          542 + 0 + 0        +580.6    +837.6    +232.7   +126.6
SRAMs, group 1 to read, group 1 (e)       41.2           1 + 0 + 0          +670.3    +824.6    +91.7    +126.7
read, group 1 to east-end, group 1        20.8           0 + 128 + 0        +1004.9   +1104.3   +33.3    +8.9
east-end, group 1 to output               283.1          392 + 0 + 0        +642.6    +887.6    +191.0   +98.2
SRAMs, group 2 to read, group 2 (e)       22.5           0 + 0 + 0          +679.4    +834.4    +100.9   +132.8
read, group 2 to east-end, group 2        13.4           4 + 128 + 0        +917.4    +1067.3   +61.8    +24.4
east-end, group 2 to output               172.2          169 + 0 + 0        +752.3    +969.1    +99.1    +44.5
SRAMs, group 3 to read, group 3 (e)       50.6           0 + 0 + 1          +730.5    +857.6    +77.3    +112.4
read, group 3 to east-end, group 3        6.6            0 + 128 + 0        +941.5    +1074.6   +48.4    +9.2
east-end, group 3 to output               65.9           53 + 0 + 0         +806.5    +1008.6   +97.7    +47.8
metadata macros to east-end header (e)    108.1          72 + 0 + 0         +453.1    +696.5    +289.9   +224.2
east-end header to output                 166.3          91 + 0 + 0         +747.9    +951.2    +153.0   +86.8
ack\_ pins to ack register                51.4           18 + 0 + 17        +269.1    +392.7    +31.4    +12.4
ack register to range result              29.5           7 + 22 + 0         +191.4    +660.2    +95.0    +39.3
========================================  =============  =================  ========  ========  =======  =======

The figures come from ``make bus-report`` on the final database of run 037
and its extraction by the finish stage (6_final.spef), which both corners
read, timed by OpenSTA with propagated clocks under the func constraints of
the flow. Port delays count from the register nearest the
mean clock arrival at both corners, as in the hand-off constraints.

Every stage meets setup and hold at both corners. The tightest setup is at SS
from the ack register to the range result, +191.4 ps at acked[0]. The
tightest hold is at FF from the input slots to the header stage, +3.2 ps at
header_meta[57]. The qm\_ port stage, where hold repair put 615 delay cells
between the pins and the input column, keeps +247.4 ps of setup at SS. The
long hops from the header stage to the write registers of group 3 keep about
+503 ps of setup at SS.

5 Latency
=========

The latencies are counted in core cycles without contention, as the
Picotee-ERS specification, section 5, defines them, whose cycle table maps
each cycle to the stations above. The replay that an expiry of the replay
timer starts is counted in the same way (Picotee-ERS interface document,
section 8). The testbench measures all three in its directed run without
contention (test=latency+replay_timer), which the bench check of run 037's
sign-off ran on the RTL of release 1.4 and which the sign-off records as
bench_forward_latency_cycles, bench_replay_latency_cycles and
bench_timeout_replay_cycles. The same test passed on run 037's final netlist
in each of the four runs of its gate-level check, and printed the same
figures. The table gives them against their limits.

=================================  =====  ========  ======================================
Latency                            Limit  Measured  Run
=================================  =====  ========  ======================================
new flit, west pins to east pins   6      3         bench check of the sign-off of run 037
nack to first replayed flit        8      7         bench check of the sign-off of run 037
timer expiry to first replayed     8      6         bench check of the sign-off of run 037
flit
=================================  =====  ========  ======================================

The new-flit bus has three spare cycles and the replay bus one. A station
could still be added to the new-flit bus if its long stages needed one. An
expiry acts as a nack sampled one edge before it (Picotee-ERS interface
document, section 6.3), so its replay takes the same stations as a nack's,
and counted from the expiry edge it is one cycle shorter.

6 Open points
=============

No bus stage misses setup or hold in run 037. The margins that are left are
small in hold at FF: +3.2 ps from the input slots to the header stage, +8.9
and +9.2 ps from the read registers of groups 1 and 3 to their east-end
stations, and +10.9 ps from the write registers of the first channel of
group 2 into their SRAMs, which rests on the typical-only macro view. The
smallest setup is +191.4 ps at SS, from the ack register to the range
result.

The stations between the port columns do not all stand where the first bus
plan put them, and the lanes are not straight (section 2.3). The header
flops of slice 2 stand near the south gate, away from the input column. The
long hops sit in the header to middle station and middle station to output
stages, which keep +341.9 and +524.8 ps of setup at SS, in the header to
write register stages of group 3 (+502.8 ps) and in the east-end to output
stage of group 0 (+580.6 ps).

Every figure of a stage that starts or ends at an SRAM or register file rests
on the typical-only macro view and is an estimate. The figures are made by
``make bus-report``, which reads the database named by BUS_DB and the SPEF
named by BUS_SPEF, and only reads them. ``scripts/doc_figures`` runs it on a
build folder and gathers the figures of this document and of the
Picotee-ERS integration notes into one file, with the source of each. On a
build of the full flow it reads the global route from the route stage's log
and the supply mesh from the power-grid database of the same build.
