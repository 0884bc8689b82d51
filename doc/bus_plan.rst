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
(1.25 ns). Every figure in this document is from run 013 (RTL e0bbf09,
NUM_QUEUES 24), the whole run of the port-register columns and the denser
grid. Its final database is the routed database as the finish stage wrote it,
since the ECO stage was left out of the run after its detailed route
diverged.

The table gives the route of each bus in run 013.

==============  =====  ==============================================  ===========  ========================================
Bus             Bits   Route                                           Main layers  Registers on the way
==============  =====  ==============================================  ===========  ========================================
New flit        576    qm\_ pins to the input column, east to the      M4 and M6,   input slots, header stage, middle
                       header stage, down and east to the middle       turns on M3  station, output stage
                       station over each slice group, then up and      and M5
                       east to the output column and the mac\_ pins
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
New flit        3,638    1,677      2,699   8,014    -223.1       +273.6       +39.1        -22.7
Buffer write    2,880    2,048      1,012   5,940    +437.4       +706.9       +69.7        +8.0 (e)
Replay read     1,035    512        495     2,042    +516.6       +769.6 (e)   +25.5        -9.2
Metadata read   152      184        0       336      +294.7 (e)   +626.2 (e)   +66.5        +13.4
Ack             20       19         22      61       +165.3       +347.9       +70.5        +30.7
==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========

Every station flop is an SDFH, whose only output is QN, so each bit leaves
its launching station through one inverter. These inverters are counted with
the repeaters because the database holds them on the bus. Most delay cells
come from hold repair.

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
legalization. In run 013 placement packed the 1,118 input-slot flops between
x 2.7 and 10.7 um and the 1,119 output-stage flops between x 344.7 and
353.7 um.

The header stage, the middle station and the east-end station are left to the
placer. With them in columns as well, every lane at the height of the
metadata register files had to cross them on M6, and global route did not
converge (run 012).

2.2 Stations as placed
----------------------

The table gives the centroid of each station's flops and the box that they
span in the final database of run 013, in um. The stations of the flit path
are also given by slice s (data bits 128s to 128s + 127), and the east-end
station by slice group.

==================  =====  ===============  ================  ================
Station             Flops  Centroid x, y    Span in x         Span in y
==================  =====  ===============  ================  ================
input slots         1,118  5.4, 127.8       3.3 to 10.1       87.9 to 168.1
header stage        575    56.0, 110.1      12.1 to 206.7     67.4 to 151.3
header, slice 0     128    17.1, 95.9       12.1 to 22.9      87.1 to 105.4
header, slice 1     128    16.3, 112.6      13.0 to 20.8      95.7 to 123.8
header, slice 2     128    173.0, 91.5      13.6 to 206.7     67.4 to 141.3
header, slice 3     128    21.4, 143.2      13.5 to 29.5      110.0 to 151.3
middle station      559    200.5, 90.0      58.0 to 338.4     52.5 to 117.3
middle, slice 0     128    65.7, 89.7       58.0 to 182.9     60.9 to 104.6
middle, slice 1     128    149.7, 87.1      144.0 to 156.4    60.9 to 106.8
middle, slice 2     128    247.7, 77.9      241.7 to 254.2    52.5 to 99.5
middle, slice 3     128    332.9, 101.5     327.9 to 338.4    87.3 to 117.3
output stage        1,119  350.7, 128.2     345.4 to 353.3    88.4 to 169.7
east-end, group 0   128    67.8, 69.6       62.6 to 182.9     21.2 to 103.3
east-end, group 1   128    152.0, 38.9      148.4 to 154.1    13.4 to 60.3
east-end, group 2   128    249.4, 59.5      245.1 to 255.2    18.2 to 98.7
east-end, group 3   128    333.4, 59.6      294.8 to 336.0    22.8 to 108.9
east-end, header    46     213.7, 95.1      208.6 to 227.3    91.4 to 104.4
ack register        18     206.3, 170.2     200.5 to 211.3    141.1 to 177.8
range result        51     212.6, 136.7     206.6 to 217.2    124.3 to 144.9
==================  =====  ===============  ================  ================

The input slots and the output stage of each slice span the same rows within
2 um (slice 0 from y 88 to 107 um, slice 3 from y 142 to 163 um), so every
slice leaves the block at the height at which it enters. The write registers stand in their channels (y 42
to 98 um) and the read registers in or beside the second channel of each
group (y 11 to 61 um), as planned.

2.3 What the first bus plan did not keep
----------------------------------------

The first bus plan (Picotee-ERS specification, section 9.5) put every station
on a straight lane across the band: the header stage beside the west pins,
the middle station at mid-die, the east-end station at the east end of the
wall, and each lane at its pin height from edge to edge. Of these, run 013
keeps only the registers at the two edges. The table compares the plan with
the stations as placed.

==================  ==========================  ==========================================
Station             First bus plan              Run 013
==================  ==========================  ==========================================
input slots         at the qm\_ pins            column at x 3 to 10 um, each flop at its
                                                lane's height
header stage        beside the west pins        slices 0, 1 and 3 at x 12 to 30 um, and
                                                slice 2 pulled towards the write channels
                                                of group 2 (centroid x 173 um)
middle station      at mid-die, on the lanes    each slice over its own slice group
                                                (centroids x 66, 150, 248 and 333 um), at
                                                y 78 to 102 um, the height of the top of
                                                the wall
east-end station    at the east end of the      in or above the second channel of each
                    wall                        group (centroids x 68, 152, 249 and 333 um)
output stage        at the mac\_ pins           column at x 345 to 353 um, each flop at
                                                its lane's height
==================  ==========================  ==========================================

The lanes are therefore not straight between the port columns. A lane leaves
the input column at its pin height (y 88 to 169 um), reaches the header
stage near the west edge, runs south and east to the middle station of its
slice, and returns north and east to the output column at its pin height. The
crossing of the die falls into the stages from the header to the middle
station (164.6 um between centroids) and from the middle station to the
output (188.4 um), and a replay from group 0 crosses 341.5 um from the
east-end station to the output column. The port stages are 6.2 um (qm\_ pins
to input slots) and 6.1 um (output stage to mac\_ pins) long, against 129.6 and
157.2 um in run 010.

3 Layers
========

The flow routes signals on M2 to M7 and clocks on M4 to M7, and keeps M8 and
M9 for the supply mesh. The qm\_ and mac\_ pins stand on M4 and M6 in turn (288
pins each), and the ack\_ pins on M5 (16) and M7 (17). The table gives the
routed length by layer of the nets between the stations of each bus in run
013, in um. A net that feeds two stations is counted in each stage that it
serves.

==============  ======  ======  ======  ======  ======  ======
Bus             M2      M3      M4      M5      M6      M7
==============  ======  ======  ======  ======  ======  ======
New flit        41,811  78,858  96,300  59,666  87,330  11,057
Buffer write    33,491  62,582  88,064  37,634  72,275  2,223
Replay read     25,473  43,109  42,061  30,042  43,301  3,659
Metadata read   4,230   5,515   10,985  7,013   15,531  1,485
Ack             390     987     518     15      3       19
==============  ======  ======  ======  ======  ======  ======

The new-flit and metadata buses run mostly on M4 and M6 with their turns on M3
and M5, as planned. The buffer-write taps go down on M3 and M5 rather than M5
and M7, and the replay read leaves the wall on M3 to M6 in about equal parts.
The ack bus stays on the lower layers. Global route of run 013 ended without
overflow on any layer after 18 extra iterations, with a peak of 348 of the
984 M6 tracks over the wall in use, and detailed route ended without
violations.

4 Stage timing
==============

The table gives every station stage of run 013 with the distance between the
centroids of its two stations, the repeaters between them (buffers, inverters
and delay cells) and the worst slack in func, setup and hold at SS and at FF,
in ps. A stage from or to a port includes the external delay of its interface
(Picotee-ERS specification, section 3.1). A stage is timed to the D pins of
its flops, because the SI pins of the scan flops are also timed in func and
their paths do not belong to the bus. Stages marked (e) start or end at an
SRAM or register file. They rest on the typical-only macro view, read with a
10% derate at both corners, so their figures are estimates.

========================================  =============  =================  ========  ========  =======  =======
Stage                                     Distance (um)  Repeaters          Setup SS  Setup FF  Hold SS  Hold FF
========================================  =============  =================  ========  ========  =======  =======
qm\_ pins to input slots                  6.2            590 + 0 + 1,571    -223.1    +273.6    +78.9    +1.2
input slots to header                     68.4           223 + 559 + 985    +605.4    +901.4    +39.1    -22.7
header to middle station                  164.6          1,202 + 559 + 143  +328.9    +724.3    +41.2    +1.1
middle station to output                  188.4          1,064 + 0 + 0      +446.9    +746.1    +88.8    +60.3
output to mac\_ pins                      6.1            559 + 559 + 0      +453.0    +541.9    +96.9    +54.5
header to write 0, channel A              81.7           49 + 128 + 44      +738.0    +956.3    +69.7    +53.8
write 0, channel A to SRAMs, group 0 (e)  38.6           128 + 128 + 0      +859.9    +999.9    +122.2   +42.9
header to write 0, channel B              57.0           128 + 128 + 44     +678.6    +899.5    +116.8   +102.9
write 0, channel B to SRAMs, group 0 (e)  37.8           128 + 128 + 0      +865.5    +1004.3   +128.4   +43.3
header to write 1, channel A              102.7          216 + 128 + 0      +654.2    +834.8    +175.3   +136.1
write 1, channel A to SRAMs, group 1 (e)  36.9           128 + 128 + 254    +719.2    +951.6    +99.2    +8.0
header to write 1, channel B              143.5          264 + 128 + 0      +637.5    +826.9    +188.2   +147.3
write 1, channel B to SRAMs, group 1 (e)  36.4           128 + 128 + 380    +655.5    +919.7    +153.1   +24.4
header to write 2, channel A              198.7          100 + 128 + 20     +542.9    +787.8    +89.5    +82.2
write 2, channel A to SRAMs, group 2 (e)  37.9           128 + 128 + 250    +505.9    +823.4    +89.7    +13.5
header to write 2, channel B              238.8          156 + 128 + 20     +551.6    +807.9    +89.1    +66.1
write 2, channel B to SRAMs, group 2 (e)  38.4           128 + 128 + 0      +846.7    +994.9    +138.3   +49.7
header to write 3, channel A              284.6          459 + 128 + 0      +455.6    +716.9    +339.1   +228.7
write 3, channel A to SRAMs, group 3 (e)  37.1           128 + 128 + 0      +876.1    +1010.7   +114.7   +37.3
header to write 3, channel B              325.7          484 + 128 + 0      +437.4    +706.9    +371.5   +247.2
write 3, channel B to SRAMs, group 3 (e)  36.6           128 + 128 + 0      +843.0    +996.4    +133.4   +45.1
SRAMs, group 0 to read, group 0 (e)       30.5           0 + 0 + 0          +687.4    +822.1    +133.6   +149.2
read, group 0 to east-end, group 0        37.1           9 + 128 + 118      +793.0    +1021.0   +71.4    +21.5
east-end, group 0 to output               341.5          505 + 0 + 0        +516.6    +813.6    +163.6   +76.3
SRAMs, group 1 to read, group 1 (e)       31.6           0 + 0 + 0          +564.3    +769.6    +238.8   +205.2
read, group 1 to east-end, group 1        6.3            0 + 128 + 97       +864.1    +1033.6   +42.5    +20.2
east-end, group 1 to output               288.1          285 + 0 + 0        +712.0    +923.4    +80.5    +23.3
SRAMs, group 2 to read, group 2 (e)       30.1           0 + 0 + 0          +607.3    +797.1    +59.4    +98.9
read, group 2 to east-end, group 2        25.6           3 + 128 + 35       +929.1    +1075.0   +31.5    +6.7
east-end, group 2 to output               170.0          128 + 0 + 2        +803.3    +1015.5   +25.5    -9.2
SRAMs, group 3 to read, group 3 (e)       21.9           0 + 0 + 0          +740.2    +872.5    +142.2   +153.4
read, group 3 to east-end, group 3        18.1           3 + 128 + 209      +775.5    +1010.6   +55.1    +7.6
east-end, group 3 to output               85.9           102 + 0 + 34       +776.4    +1000.0   +49.0    +5.5
metadata macros to east-end header (e)    100.0          60 + 184 + 0       +294.7    +626.2    +336.4   +249.6
east-end header to output                 170.1          92 + 0 + 0         +848.6    +1018.6   +66.5    +13.4
ack\_ pins to ack register                41.2           18 + 0 + 22        +165.3    +347.9    +70.5    +30.7
ack register to range result              39.8           2 + 19 + 0         +175.8    +669.3    +91.0    +39.2
========================================  =============  =================  ========  ========  =======  =======

The figures come from ``make bus-report`` on the final database of run 013
and its extraction by the finish stage (6_final.spef), which both corners
read, timed by OpenSTA with propagated clocks under the func constraints of
the flow. That file equals the parasitics that the run's sign-off extracted
(SS.spef) but for its date line. Port delays count from the register nearest the mean clock arrival
at both corners, as in the hand-off constraints.

The qm\_ port stage misses setup at SS by 223.1 ps. Hold repair put about
three delay cells (HB4xp67) on each qm\_ input between its pin and the input
column, 1,571 on the stage. The repair sized them for hold at FF, where the
stage keeps +1.2 ps, and at SS the same cells add about 760 ps to the 6 um
path of qm_flit_data[182], which the finish stage's own timing reads at
-198.2 ps. The two hold misses at FF are the input slots to the header stage
(-22.7 ps at header_data[445]) and the east-end station of group 2 to the
output stage (-9.2 ps). Every other stage meets both checks at both corners.

The whole sign-off run of run 013 timed the same database and reads the same
worst paths. The table gives its worst slack in func next to the bus report's
worst stage.

==============  =============================================  ===============
Check           Sign-off of run 013                            Bus report
==============  =============================================  ===============
setup at SS     -223.6 ps at qm_flit_data[182], 9 endpoints,   -223.1 ps
                all input slots
hold at FF      -22.7 ps at header_data[445], 45 endpoints     -22.7 ps
==============  =============================================  ===============

5 Latency
=========

Both latencies are counted in core cycles without contention, as the
Picotee-ERS specification, section 5, defines them, whose cycle table maps
each cycle to the stations above. The testbench measures them in its directed
run without contention (test=latency), which the bench check of run 013's
whole sign-off run ran on RTL e0bbf09. The same test passed on the final
netlist in the run's gate-level check, and the function run on the same RTL
(``signoff run --only lock,design,bench``) gave the same figures. The table
gives them against their limits.

=================================  =====  ========  ======================================
Latency                            Limit  Measured  Run
=================================  =====  ========  ======================================
new flit, west pins to east pins   6      3         bench check of the sign-off of run 013
nack to first replayed flit        8      7         bench check of the sign-off of run 013
=================================  =====  ========  ======================================

The new-flit bus has three spare cycles and the replay bus one. A station
could still be added to the new-flit bus if its long stages needed one.

6 Open points
=============

The qm\_ port stage misses setup at SS by 223.1 ps and two stages miss hold
at FF by up to 22.7 ps (section 4), which the sign-off of run 013 counts as 9
setup and 45 hold endpoints. The ECO stage, which repairs such paths on
the routed database, was left out of run 013 after its detailed route
diverged, so these misses stand on the final database.

The stations between the port columns do not stand where the first bus plan
put them, and the lanes are not straight (section 2.3). The long hops sit in
the header to middle station and middle station to output stages, which keep
+328.9 and +446.9 ps of setup at SS, and in the east-end to output stage of
group 0 (+516.6 ps).

Every figure of a stage that starts or ends at an SRAM or register file rests
on the typical-only macro view and is an estimate. The figures are made by
``make bus-report``, which reads the database named by BUS_DB and the SPEF
named by BUS_SPEF, and only reads them.
