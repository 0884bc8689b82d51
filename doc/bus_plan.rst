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
and each stage from one station to the next is one cycle of core_clk
(1.25 ns). Every figure in this document is from run 016, the whole sign-off
run of 2487b80 with the ECO stage of 35e77a5 (RTL e0bbf09, NUM_QUEUES 24).
Its final database is the one that the finish stage wrote after the ECO
stage, and the sign-off of run 016 checked that same database.

The table gives the route of each bus in run 016.

==============  =====  ==============================================  ===========  ========================================
Bus             Bits   Route                                           Main layers  Registers on the way
==============  =====  ==============================================  ===========  ========================================
New flit        576    qm\_ pins to the input column, the header       M4 and M6,   input slots, header stage, middle
                       stage beside it, then down and east to the      turns on M3  station, output stage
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
header bits that the east-end station rebuilds. The next table gives the
repeaters and the worst slack of each bus. Repeaters are the buffers,
inverters and delay cells between consecutive stations, summed over the
stages of the bus. The slacks are the worst of any stage of the bus in func,
in ps (section 4), and (e) marks a figure that rests on the macro view.

==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========
Bus             Buffers  Inverters  Delay   Total    Setup SS     Setup FF     Hold SS      Hold FF
                                    cells
==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========
New flit        3,607    1,677      4,071   9,355    +35.8        +383.7       +65.3        +24.9
Buffer write    3,460    2,048      1,154   6,662    +502.0       +751.8       +54.2 (e)    +2.6 (e)
Replay read     999      512        95      1,606    +583.3       +813.9 (e)   +38.7        +10.9
Metadata read   157      184        0       341      +251.7 (e)   +597.5 (e)   +101.6       +51.0
Ack             21       19         26      66       +151.4       +349.8       +71.2        +24.6
==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========

Every station flop is an SDFH, whose only output is QN, so each bit leaves
its launching station through one inverter. These inverters are counted with
the repeaters because the database holds them on the bus. Most delay cells
come from hold repair, and 3,904 of the new-flit bus's 4,071 stand on its two
west stages.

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
legalization. In run 016 the centres of the 1,118 input-slot flops lie
between x 3.3 and 15.5 um and those of the 1,119 output-stage flops between
x 345.4 and 353.1 um.

The middle station and the east-end station are left to the placer, and so
is the header stage, which the placer set down beside the input column in
run 016. With the middle and east-end stations in columns as well, every
lane at the height of the metadata register files had to cross them on M6,
and global route did not converge (run 012).

2.2 Stations as placed
----------------------

The table gives the centroid of each station's flops and the box that their
centres span in the final database of run 016, in um. The stations of the
flit path are also given by slice s (data bits 128s to 128s + 127), and the
east-end station by slice group.

==================  =====  ===============  ================  ================
Station             Flops  Centroid x, y    Span in x         Span in y
==================  =====  ===============  ================  ================
input slots         1,118  7.0, 127.6       3.3 to 15.5       88.4 to 167.5
header stage        575    24.1, 120.3      12.9 to 116.6     86.8 to 155.9
header, slice 0     128    19.0, 96.1       12.9 to 24.0      86.8 to 106.0
header, slice 1     128    24.1, 111.8      17.3 to 30.4      97.9 to 123.5
header, slice 2     128    20.9, 130.6      16.9 to 26.9      109.2 to 141.9
header, slice 3     128    21.8, 148.5      17.0 to 27.8      113.0 to 155.9
middle station      559    200.8, 89.5      59.4 to 338.0     54.9 to 118.4
middle, slice 0     128    66.5, 89.3       59.4 to 206.5     58.5 to 105.7
middle, slice 1     128    149.6, 84.7      142.7 to 155.7    57.6 to 107.6
middle, slice 2     128    248.3, 77.6      243.0 to 255.2    54.9 to 98.7
middle, slice 3     128    332.2, 102.2     326.8 to 338.0    88.2 to 118.4
output stage        1,119  350.7, 128.1     345.4 to 353.1    88.4 to 169.2
east-end, group 0   128    68.1, 74.9       63.4 to 208.0     39.6 to 105.4
east-end, group 1   128    151.7, 44.2      147.0 to 155.8    9.0 to 101.1
east-end, group 2   128    249.3, 49.1      245.4 to 255.6    13.4 to 97.9
east-end, group 3   128    333.5, 60.8      296.1 to 336.0    24.2 to 112.7
east-end, header    46     213.7, 93.8      199.4 to 227.3    89.0 to 98.7
ack register        18     207.9, 158.1     205.2 to 210.8    135.4 to 177.5
range result        51     213.2, 134.8     206.5 to 219.1    123.0 to 145.7
==================  =====  ===============  ================  ================

The input slots and the output stage of each slice span the same rows within
2 um (slice 0 from y 88 to 107 um, slice 3 from y 142 to 162 um), so every
slice leaves the block at the height at which it enters. The write registers
stand in their channels (y 42 to 85 um) and the read registers in or beside
the second channel of each group (y 4 to 63 um), as planned. The header
stage spans x 13 to 117 um only because of its 63 header_meta flops, and
its 512 data flops stand between x 12.9 and 30.4 um.

2.3 What the first bus plan did not keep
----------------------------------------

The first bus plan (Picotee-ERS specification, section 9.5) put every station
on a straight lane across the band: the header stage beside the west pins,
the middle station at mid-die, the east-end station at the east end of the
wall, and each lane at its pin height from edge to edge. Run 016 keeps the
registers at the two edges and the header stage beside the west pins. The
table compares the plan with the stations as placed.

==================  ==========================  ==========================================
Station             First bus plan              Run 016
==================  ==========================  ==========================================
input slots         at the qm\_ pins            column at x 3 to 16 um, each flop at its
                                                lane's height
header stage        beside the west pins        data flops of every slice at x 13 to 30 um
                                                (centroids x 19 to 24 um)
middle station      at mid-die, on the lanes    each slice over its own slice group
                                                (centroids x 67, 150, 248 and 332 um), at
                                                y 78 to 102 um, the height of the top of
                                                the wall
east-end station    at the east end of the      in or above the second channel of each
                    wall                        group (centroids x 68, 152, 249 and 334 um)
output stage        at the mac\_ pins           column at x 345 to 353 um, each flop at
                                                its lane's height
==================  ==========================  ==========================================

The lanes are therefore not straight between the port columns. A lane leaves
the input column at its pin height (y 88 to 168 um), reaches the header stage
beside it, runs south and east to the middle station of its slice, and
returns north and east to the output column at its pin height. The crossing
of the die falls into the stages from the header to the middle station
(207.5 um between centroids) and from the middle station to the output
(188.6 um), and a replay from group 0 crosses 335.8 um from the east-end
station to the output column. The port stages are 8.0 um (qm\_ pins to input
slots) and 6.1 um (output stage to mac\_ pins) long.

3 Layers
========

The flow routes signals on M2 to M7 and clocks on M4 to M7, and keeps M8 and
M9 for the supply mesh. The qm\_ and mac\_ pins stand on M4 and M6 in turn (288
pins each), and the ack\_ pins on M5 (16) and M7 (17). The table gives the
routed length by layer of the nets between the stations of each bus in run
016, in um. A net that feeds two stations is counted in each stage that it
serves.

==============  ======  ======  =======  ======  ======  ======
Bus             M2      M3      M4       M5      M6      M7
==============  ======  ======  =======  ======  ======  ======
New flit        41,365  77,803  97,843   55,181  84,015  8,215
Buffer write    35,540  67,507  106,042  48,661  91,781  4,234
Replay read     24,336  41,368  42,191   30,936  44,171  3,446
Metadata read   4,325   4,810   10,762   6,434   15,490  1,398
Ack             407     1,024   525      18      2       16
==============  ======  ======  =======  ======  ======  ======

The new-flit and metadata buses run mostly on M4 and M6 with their turns on M3
and M5, as planned. The buffer-write taps go down on M3 and M5 rather than M5
and M7, and the replay read leaves the wall on M3 to M6 in about equal parts.
The ack bus stays on the lower layers. Global route of run 016 ended without
overflow on any layer after 12 extra iterations, with a peak of 348 of the
984 M6 tracks over the wall in use. Detailed route ended without violations,
and the routing check of the sign-off passed on the final database, which
the ECO stage had changed after detailed route.

4 Stage timing
==============

The table gives every station stage of run 016 with the distance between the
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
qm\_ pins to input slots                  8.0            558 + 0 + 1,463    +35.8     +383.7    +65.3    +26.7
input slots to header                     24.4           3 + 559 + 2,441    +374.6    +844.7    +141.5   +28.0
header to middle station                  207.5          1,444 + 559 + 167  +291.5    +739.3    +97.5    +27.3
middle station to output                  188.6          1,043 + 0 + 0      +413.8    +704.1    +149.0   +100.3
output to mac\_ pins                      6.1            559 + 559 + 0      +488.1    +576.0    +68.2    +24.9
header to write 0, channel A              59.8           68 + 128 + 117     +565.7    +860.1    +106.8   +81.6
write 0, channel A to SRAMs, group 0 (e)  37.9           128 + 128 + 0      +859.6    +997.0    +121.7   +44.1
header to write 0, channel B              99.3           127 + 128 + 117    +591.0    +865.9    +77.3    +73.8
write 0, channel B to SRAMs, group 0 (e)  37.7           128 + 128 + 0      +837.6    +989.6    +148.0   +54.6
header to write 1, channel A              144.8          218 + 128 + 0      +599.1    +859.9    +139.9   +93.4
write 1, channel A to SRAMs, group 1 (e)  36.9           128 + 128 + 149    +752.1    +941.2    +54.2    +13.0
header to write 1, channel B              185.3          261 + 128 + 0      +590.0    +831.9    +178.1   +130.0
write 1, channel B to SRAMs, group 1 (e)  36.5           129 + 128 + 263    +625.4    +902.1    +117.8   +10.6
header to write 2, channel A              241.7          360 + 128 + 0      +538.6    +776.2    +269.8   +180.7
write 2, channel A to SRAMs, group 2 (e)  37.0           128 + 128 + 250    +611.8    +898.4    +72.3    +2.6
header to write 2, channel B              282.6          400 + 128 + 0      +531.8    +751.8    +261.2   +170.4
write 2, channel B to SRAMs, group 2 (e)  37.3           128 + 128 + 258    +633.8    +906.6    +65.9    +4.3
header to write 3, channel A              327.0          488 + 128 + 0      +502.0    +753.9    +328.8   +213.4
write 3, channel A to SRAMs, group 3 (e)  36.7           128 + 128 + 0      +868.0    +1009.7   +122.1   +39.1
header to write 3, channel B              367.4          513 + 128 + 0      +528.9    +770.4    +331.3   +213.4
write 3, channel B to SRAMs, group 3 (e)  36.4           128 + 128 + 0      +830.0    +987.2    +149.7   +55.9
SRAMs, group 0 to read, group 0 (e)       29.5           0 + 0 + 0          +779.0    +889.6    +111.0   +135.9
read, group 0 to east-end, group 0        41.7           4 + 128 + 0        +825.7    +1003.3   +97.4    +38.4
east-end, group 0 to output               335.8          470 + 0 + 0        +583.3    +837.5    +166.6   +82.4
SRAMs, group 1 to read, group 1 (e)       38.2           0 + 0 + 0          +656.1    +824.7    +188.0   +171.6
read, group 1 to east-end, group 1        18.2           0 + 128 + 0        +877.0    +1030.3   +87.5    +36.7
east-end, group 1 to output               282.9          284 + 0 + 0        +669.1    +905.7    +124.1   +67.9
SRAMs, group 2 to read, group 2 (e)       31.6           0 + 0 + 0          +631.6    +813.9    +124.4   +147.4
read, group 2 to east-end, group 2        16.8           0 + 128 + 0        +915.9    +1060.5   +81.9    +37.9
east-end, group 2 to output               180.5          134 + 0 + 1        +734.3    +969.6    +53.8    +23.3
SRAMs, group 3 to read, group 3 (e)       22.9           0 + 0 + 0          +759.5    +884.9    +114.5   +132.9
read, group 3 to east-end, group 3        20.3           15 + 128 + 94      +879.6    +1057.3   +49.6    +10.9
east-end, group 3 to output               84.6           92 + 0 + 0         +813.3    +1003.5   +38.7    +13.6
metadata macros to east-end header (e)    101.4          65 + 184 + 0       +251.7    +597.5    +357.8   +264.7
east-end header to output                 171.3          92 + 0 + 0         +773.5    +973.9    +101.6   +51.0
ack\_ pins to ack register                54.9           18 + 0 + 26        +175.2    +349.8    +76.8    +37.5
ack register to range result              28.7           3 + 19 + 0         +151.4    +655.1    +71.2    +24.6
========================================  =============  =================  ========  ========  =======  =======

The figures come from ``make bus-report`` on the final database of run 016
and its extraction by the finish stage (6_final.spef), which both corners
read, timed by OpenSTA with propagated clocks under the func constraints of
the flow. That file equals the parasitics that the run's sign-off extracted
(SS.spef) but for its date line. Port delays count from the register nearest
the mean clock arrival at both corners, as in the hand-off constraints.

Every stage meets setup and hold at both corners. The tightest setup is the
qm\_ port stage at SS (+35.8 ps at qm_flit_data[149]), where hold repair put
1,463 delay cells between the pins and the input column. The tightest hold is
at FF on the write registers of group 2 to their SRAMs (+2.6 ps at
wd_in[127] of slice 2, bank 1), an estimate, since it ends at a macro pin.

The whole sign-off run of run 016 timed the same database. The table gives
its worst slack in func next to the bus report's worst stage. Its worst setup
at SS lies on the register read path (reg_addr[2] to reg_rdata[10]), which
belongs to no bus, so the bus report's figure is the lower one. The bus
report times with the flow's own setup of the corners, so its figure for a
stage can differ from the sign-off's by about a picosecond.

==============  =============================================  ===============
Check           Sign-off of run 016                            Bus report
==============  =============================================  ===============
setup at SS     +36.8 ps at reg_rdata[10], no bus              +35.8 ps
hold at FF      +2.6 ps at wd_in[127] of slice 2, bank 1 (e)   +2.6 ps (e)
==============  =============================================  ===============

5 Latency
=========

Both latencies are counted in core cycles without contention, as the
Picotee-ERS specification, section 5, defines them, whose cycle table maps
each cycle to the stations above. The testbench measures them in its directed
run without contention (test=latency), which the bench check of run 016's
whole sign-off run ran on RTL e0bbf09 and which the sign-off records as
bench_forward_latency_cycles and bench_replay_latency_cycles. The same test
passed on the final netlist in the run's gate-level check, from every start
state, and printed the same figures. The table gives them against their
limits.

=================================  =====  ========  ======================================
Latency                            Limit  Measured  Run
=================================  =====  ========  ======================================
new flit, west pins to east pins   6      3         bench check of the sign-off of run 016
nack to first replayed flit        8      7         bench check of the sign-off of run 016
=================================  =====  ========  ======================================

The new-flit bus has three spare cycles and the replay bus one. A station
could still be added to the new-flit bus if its long stages needed one.

6 Open points
=============

No bus stage misses setup or hold in run 016. The margins that are left are
small in two places: setup at SS on the qm\_ port stage (+35.8 ps), and hold
at FF on the write registers into the SRAMs of groups 1 and 2 (+2.6 to
+13.0 ps), which rest on the typical-only macro view. The sign-off of run 016
still ends SIGNOFF FAIL, on a clock slew of 80.9 ps at TT on two clock pins
of the metadata store and a slew of 381.9 ps at SS on one data pin
(place10504/A).

The stations between the port columns do not all stand where the first bus
plan put them, and the lanes are not straight (section 2.3). The long hops
sit in the header to middle station and middle station to output stages,
which keep +291.5 and +413.8 ps of setup at SS, and in the east-end to output
stage of group 0 (+583.3 ps).

Every figure of a stage that starts or ends at an SRAM or register file rests
on the typical-only macro view and is an estimate. The figures are made by
``make bus-report``, which reads the database named by BUS_DB and the SPEF
named by BUS_SPEF, and only reads them. ``scripts/doc_figures`` runs it on a
build folder and gathers the figures of this document and of the
Picotee-ERS integration notes into one file, with the source of each.
