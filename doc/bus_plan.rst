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
(1.25 ns). Every figure in this document is from run 018, the whole sign-off
run of fbe1a6d, ECO stage included (NUM_QUEUES 24). Its RTL has the function
of e0bbf09 and differs only in the gating of simulation-only assertions, so
the synthesized netlist is the same. Its final database is the one that the
finish stage wrote after the ECO stage, and the sign-off of run 018 checked
that same database.

The table gives the route of each bus in run 018.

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
New flit        4,185    1,677      4,069   9,931    +60.8        +406.8       +71.1        +13.5
Buffer write    4,029    2,048      1,157   7,234    +514.6 (e)   +792.9       +68.3 (e)    +3.6 (e)
Replay read     1,293    512        156     1,961    +548.5       +780.4       +39.1        +13.1
Metadata read   200      184        0       384      +321.7 (e)   +626.3 (e)   +104.5       +51.9
Ack             21       19         24      64       +147.0       +347.5       +66.1        +26.4
==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========

Every station flop is an SDFH, whose only output is QN, so each bit leaves
its launching station through one inverter. These inverters are counted with
the repeaters because the database holds them on the bus. Most delay cells
come from hold repair, and 3,890 of the new-flit bus's 4,069 stand on its two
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
legalization. In run 018 the centres of the 1,118 input-slot flops lie
between x 3.3 and 15.5 um and those of the 1,119 output-stage flops between
x 345.4 and 353.1 um.

The middle station and the east-end station are left to the placer, and so
is the header stage, which the placer set down beside the input column in
run 018. With the middle and east-end stations in columns as well, every
lane at the height of the metadata register files had to cross them on M6,
and global route did not converge (run 012).

2.2 Stations as placed
----------------------

The table gives the centroid of each station's flops and the box that their
centres span in the final database of run 018, in um. The stations of the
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
wall, and each lane at its pin height from edge to edge. Run 018 keeps the
registers at the two edges and the header stage beside the west pins. The
table compares the plan with the stations as placed.

==================  ==========================  ==========================================
Station             First bus plan              Run 018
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
018, in um. A net that feeds two stations is counted in each stage that it
serves.

==============  ======  ======  =======  ======  ======  ======
Bus             M2      M3      M4       M5      M6      M7
==============  ======  ======  =======  ======  ======  ======
New flit        43,108  81,060  98,609   50,950  80,896  6,772
Buffer write    39,695  72,711  108,156  42,967  85,415  3,795
Replay read     24,175  42,280  42,291   28,870  44,009  3,384
Metadata read   3,803   4,773   10,431   6,318   15,181  1,556
Ack             408     1,021   519      19      1       18
==============  ======  ======  =======  ======  ======  ======

The new-flit and metadata buses run mostly on M4 and M6 with their turns on M3
and M5, as planned. The buffer-write taps go down on M3 and M5 rather than M5
and M7, and the replay read leaves the wall on M3 to M6 in about equal parts.
The ack bus stays on the lower layers. Global route of run 018 ended without
overflow on any layer after 11 extra iterations, with a peak of 346 of the
984 M6 tracks over the wall in use. Detailed route ended without violations,
and the routing check of the sign-off passed on the final database, which
the ECO stage had changed after detailed route.

4 Stage timing
==============

The table gives every station stage of run 018 with the distance between the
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
qm\_ pins to input slots                  8.0            555 + 0 + 1,370    +60.8     +406.8    +71.1    +14.8
input slots to header                     24.4           1 + 559 + 2,520    +379.7    +835.8    +147.4   +37.7
header to middle station                  207.5          1,733 + 559 + 179  +372.0    +774.4    +81.9    +13.5
middle station to output                  188.6          1,337 + 0 + 0      +414.6    +686.8    +143.2   +92.2
output to mac\_ pins                      6.1            559 + 559 + 0      +484.7    +570.2    +71.7    +30.8
header to write 0, channel A              59.8           69 + 128 + 132     +583.5    +872.7    +88.5    +67.3
write 0, channel A to SRAMs, group 0 (e)  37.9           128 + 128 + 0      +837.2    +991.6    +136.0   +48.6
header to write 0, channel B              99.3           133 + 128 + 132    +599.9    +872.2    +81.7    +78.8
write 0, channel B to SRAMs, group 0 (e)  37.7           128 + 128 + 0      +806.1    +977.6    +165.4   +62.0
header to write 1, channel A              144.8          280 + 128 + 0      +641.0    +887.2    +124.7   +72.2
write 1, channel A to SRAMs, group 1 (e)  36.9           128 + 128 + 128    +769.4    +949.6    +68.3    +19.4
header to write 1, channel B              185.3          336 + 128 + 0      +627.5    +862.4    +157.1   +109.6
write 1, channel B to SRAMs, group 1 (e)  36.5           129 + 128 + 261    +609.0    +894.2    +109.7   +3.6
header to write 2, channel A              241.7          491 + 128 + 0      +573.9    +807.1    +236.1   +153.4
write 2, channel A to SRAMs, group 2 (e)  37.0           128 + 128 + 250    +514.6    +855.4    +88.0    +6.5
header to write 2, channel B              282.6          534 + 128 + 0      +572.0    +811.4    +225.6   +151.6
write 2, channel B to SRAMs, group 2 (e)  37.3           128 + 128 + 254    +595.8    +887.1    +84.0    +14.5
header to write 3, channel A              327.0          568 + 128 + 0      +547.8    +792.9    +292.2   +184.4
write 3, channel A to SRAMs, group 3 (e)  36.7           128 + 128 + 0      +837.1    +1000.8   +132.6   +39.3
header to write 3, channel B              367.4          593 + 128 + 0      +541.2    +795.2    +310.0   +193.3
write 3, channel B to SRAMs, group 3 (e)  36.4           128 + 128 + 0      +824.3    +990.7    +154.9   +51.2
SRAMs, group 0 to read, group 0 (e)       29.5           0 + 0 + 0          +785.8    +889.4    +93.2    +128.3
read, group 0 to east-end, group 0        41.7           4 + 128 + 61       +761.0    +1010.9   +79.8    +16.4
east-end, group 0 to output               335.8          604 + 0 + 0        +548.5    +780.4    +170.1   +88.9
SRAMs, group 1 to read, group 1 (e)       38.2           0 + 0 + 0          +663.5    +824.8    +181.4   +173.1
read, group 1 to east-end, group 1        18.2           0 + 128 + 0        +895.9    +1041.4   +74.8    +25.7
east-end, group 1 to output               282.9          418 + 0 + 0        +668.6    +911.6    +128.5   +68.0
SRAMs, group 2 to read, group 2 (e)       31.6           0 + 0 + 0          +655.6    +823.6    +105.9   +138.5
read, group 2 to east-end, group 2        16.8           0 + 128 + 0        +898.4    +1054.9   +82.5    +38.6
east-end, group 2 to output               180.5          160 + 0 + 1        +759.4    +988.9    +45.3    +14.7
SRAMs, group 3 to read, group 3 (e)       22.9           0 + 0 + 0          +769.6    +885.3    +106.9   +133.6
read, group 3 to east-end, group 3        20.3           15 + 128 + 94      +871.6    +1051.7   +56.4    +15.5
east-end, group 3 to output               84.6           92 + 0 + 0         +801.9    +995.4    +39.1    +13.1
metadata macros to east-end header (e)    101.4          106 + 184 + 0      +321.7    +626.3    +313.9   +243.5
east-end header to output                 171.3          94 + 0 + 0         +766.7    +968.3    +104.5   +51.9
ack\_ pins to ack register                54.9           18 + 0 + 24        +168.5    +347.5    +66.1    +30.1
ack register to range result              28.7           3 + 19 + 0         +147.0    +652.8    +75.4    +26.4
========================================  =============  =================  ========  ========  =======  =======

The figures come from ``make bus-report`` on the final database of run 018
and its extraction by the finish stage (6_final.spef), which both corners
read, timed by OpenSTA with propagated clocks under the func constraints of
the flow. That file equals the parasitics that the run's sign-off extracted
(SS.spef) but for its date line. Port delays count from the register nearest
the mean clock arrival at both corners, as in the hand-off constraints.

Every stage meets setup and hold at both corners. The tightest setup is the
qm\_ port stage at SS (+60.8 ps at qm_flit_data[307]), where hold repair put
1,370 delay cells between the pins and the input column. The tightest hold is
at FF on the write registers of group 1 to their SRAMs (+3.6 ps at
wd_in[0] of slice 1, bank 2), an estimate, since it ends at a macro pin.

The whole sign-off run of run 018 timed the same database. The table gives
its worst slack in func next to the bus report's worst stage. Its worst setup
at SS runs from the metadata store (u_meta_store.release_bank_q[0][0]) to
sample[15], and its worst hold at FF on a scan chain (east_q[144] to the SI
pin of read_data[298]). Neither path belongs to a bus, so the sign-off's
figures are the lower ones. The bus report times with the flow's own setup
of the corners, so its figure for a stage can differ from the sign-off's by
about a picosecond.

==============  =============================================  ===============
Check           Sign-off of run 018                            Bus report
==============  =============================================  ===============
setup at SS     +43.3 ps at sample[15], no bus                 +60.8 ps
hold at FF      +2.9 ps at read_data[298]/SI, no bus           +3.6 ps (e)
==============  =============================================  ===============

5 Latency
=========

Both latencies are counted in core cycles without contention, as the
Picotee-ERS specification, section 5, defines them, whose cycle table maps
each cycle to the stations above. The testbench measures them in its directed
run without contention (test=latency), which the bench check of run 018's
whole sign-off run ran on the RTL of fbe1a6d and which the sign-off records as
bench_forward_latency_cycles and bench_replay_latency_cycles. The same test
passed on the final netlist in the run's gate-level check, from every start
state, and printed the same figures. The table gives them against their
limits.

=================================  =====  ========  ======================================
Latency                            Limit  Measured  Run
=================================  =====  ========  ======================================
new flit, west pins to east pins   6      3         bench check of the sign-off of run 018
nack to first replayed flit        8      7         bench check of the sign-off of run 018
=================================  =====  ========  ======================================

The new-flit bus has three spare cycles and the replay bus one. A station
could still be added to the new-flit bus if its long stages needed one.

6 Open points
=============

No bus stage misses setup or hold in run 018. The margins that are left are
small in two places: setup at SS on the qm\_ port stage (+60.8 ps), and hold
at FF on the write registers into the SRAMs of groups 1 and 2 (+3.6 to
+19.4 ps), which rest on the typical-only macro view. The sign-off of run 018
meets the clock slew limit at TT (31.7 ps against 60 ps) and the slew limit
(316.1 ps at SS against 320 ps), and its ``signoff run --release`` ends
SIGNOFF PASS.

The stations between the port columns do not all stand where the first bus
plan put them, and the lanes are not straight (section 2.3). The long hops
sit in the header to middle station and middle station to output stages,
which keep +372.0 and +414.6 ps of setup at SS, and in the east-end to output
stage of group 0 (+548.5 ps).

Every figure of a stage that starts or ends at an SRAM or register file rests
on the typical-only macro view and is an estimate. The figures are made by
``make bus-report``, which reads the database named by BUS_DB and the SPEF
named by BUS_SPEF, and only reads them. ``scripts/doc_figures`` runs it on a
build folder and gathers the figures of this document and of the
Picotee-ERS integration notes into one file, with the source of each.
