.. ---------------------------------------------------------------
.. bus_plan.rst  Wide buses of ers_slice as placed and routed
.. ---------------------------------------------------------------

=======================
Picotee-ERS bus plan
=======================

1 Buses
=======

ers_slice moves one 576-bit flit per cycle from the qm\_ pins on the west edge
to the mac\_ pins on the east edge, writes it into the replay-buffer wall along
the south edge, and reads it back from the wall on a replay. Five wide buses
carry this traffic. Most of their registers are clock-gated stations
(ers_station), and each stage from one station to the next is a single cycle
of core_clk (1.25 ns).

The table gives each bus as built in the placement of run 006 (RTL e86434f,
NUM_QUEUES 24). The repeaters are the buffers and inverters that the database
holds between consecutive stations, summed over the stages of the bus. The
slack is the worst setup slack of any of its stages in func at SS.

==============  =====  ============================================  ==========  =========  ========
Bus             Bits   Registers on the way                          Buffers     Inverters  Worst
                                                                                            slack
==============  =====  ============================================  ==========  =========  ========
New flit        576    input slots, header stage, middle station,    2,693       1,118      +283.6 ps
                       output stage
Buffer write    4x128  write registers of the eight channels         2,265       2,048      +736.3 ps
Replay read     512    read registers, east-end station, output      88          512        +686.2 ps
                       stage
Metadata read   46     east-end station, output stage                7           0          +603.7 ps
Ack             18     ack register, range result                    20          16         +223.2 ps
==============  =====  ============================================  ==========  =========  ========

Note that the slacks in this document come from placement, with ideal clocks
and parasitics estimated from placement (run 006), or, where a column says so,
from the routed database of back-end run backend_2, which holds RTL 87bf2dc.
Sign-off timing (``signoff run`` on a routed database of the current RTL, with
extracted parasitics and the built clock tree) has not been run for these
stages yet, so every slack here is a placement figure until then. Every stage
that starts or ends at an SRAM rests on the typical-only macro view and is an
estimate.

The flops of every station are SDFH, whose only output is QN, so each bit
leaves its launching station through one inverter. These inverters are counted
with the repeaters because the database holds them on the bus.

2 Floorplan and segment lengths
===============================

The floorplan of run 006 built a die of 356.78 by 180.09 um around a core of
352.46 by 175.77 um, which is the outline class of run 003 (356.35 by
179.82 um) grown with the cell area. The wall stands from y 2.16 to 86.16 um
and the logic band above it from 86.16 to 177.93 um. The 576 flit lanes enter
the west edge and leave the east edge between y 88.3 and 169.1 um, on M4 and
M6 in turn. The table gives the x positions of the wall's pin channels and of
the metadata pairs, in die coordinates.

============  ================  ===============  ===============  ====================
Slice group   Group span        First channel    Second channel   Metadata pair
                                centre           centre           centre
============  ================  ===============  ===============  ====================
0             2.16 to 87.24     23.43            65.98            44.76 (banks 0, 1)
1             87.26 to 172.35   108.53           151.08           87.31 (banks 2, 3),
                                                                  129.86 (banks 4, 5)
2             184.41 to 269.49  205.68           248.23           227.01 (banks 6, 7)
3             269.51 to 354.60  290.78           333.33
============  ================  ===============  ===============  ====================

The planned length of each segment follows from these positions. The table
derives it, with the station on each end where the plan put it (the middle
station at the die centre, the east-end station and output stage at the east
edge, the ack register at the north pins).

================================  =========================================  ==============
Segment                           Derivation                                 Length (um)
================================  =========================================  ==============
new flit, west to east pins       die width                                  356.8
west pins to middle station       half the die width                         178.4
middle station to east pins       half the die width                         178.4
write tap, lane to wall top       lane height 88.3 to 169.1 less 86.16       2.1 to 82.9
write tap, into the channel       registers down to the channel floor        up to 84.0
first to second channel           65.98 - 23.43                              42.6
second channel to east edge       356.78 less 65.98, 151.08, 248.23,         290.8, 205.7,
                                  333.33 (groups 0 to 3)                     108.6, 23.5
metadata pair to east edge        356.78 less 44.76, 87.31, 129.86, 227.01   312.0, 269.5,
                                                                             226.9, 129.8
ack pins to ack register          register at the pins                       0
================================  =========================================  ==============

At the 180 um per repeater that the platform's M6 allows for 100 ps (Picotee-ERS
specification, section 6), only the replay read of groups 0 and 1 and the
metadata read of the three western pairs need a repeater on the way.

Over the wall M6 is the one horizontal signal layer. Its 84 um hold 1,312
tracks, of which 984 are left after the router's adjustment of 0.25. The
global route of back-end run backend_2 put a peak of 407 of these 984 tracks
(41%) to use over the wall, with no overflow on any layer.

3 Stations as placed
====================

The placer did not keep the lanes at the planned stations. Each 128-bit slice
of the flit is pulled towards the slice group that writes and reads it, so
most stations of slice s stand over slice group s instead of along a straight
lane. The table gives the centroid of each station's flops and the
box they span in run 006, in um. A slice row covers flit bits 128s to
128s + 127, and both entries of a two-entry station.

==================  =====  ===============  ================  ================
Station             Flops  Centroid x, y    Span in x         Span in y
==================  =====  ===============  ================  ================
input slots         1,118  111.5, 112.9     3.1 to 284.3      87.1 to 148.9
input, slice 0      256    9.4, 96.1        3.1 to 16.2       87.1 to 106.0
input, slice 1      256    13.7, 113.7      3.5 to 24.7       100.3 to 124.6
input, slice 2      256    184.2, 98.7      17.6 to 203.0     89.2 to 124.9
input, slice 3      256    264.7, 139.6     7.2 to 284.3      111.6 to 148.9
header stage        575    119.8, 109.5     9.8 to 288.5      55.5 to 146.2
middle station      559    199.7, 86.3      56.9 to 336.2     52.8 to 105.4
middle, slice 0     128    63.4, 87.7       56.9 to 73.5      62.5 to 105.4
middle, slice 1     128    151.0, 75.3      147.1 to 153.7    52.8 to 99.8
middle, slice 2     128    247.8, 94.3      227.6 to 258.1    87.1 to 103.8
middle, slice 3     128    331.4, 83.2      244.6 to 336.2    55.5 to 104.4
output stage        1,119  225.2, 98.5      59.6 to 351.5     59.8 to 127.0
output, slice 0     256    88.9, 92.9       59.6 to 196.0     64.1 to 108.1
output, slice 1     256    184.9, 83.5      155.8 to 348.4    59.8 to 109.2
output, slice 2     256    279.8, 114.1     249.2 to 351.4    101.4 to 127.0
output, slice 3     256    343.1, 101.9     245.1 to 351.5    90.3 to 125.4
write, group 0      128    23.8, 60.1       20.6 to 26.3      42.8 to 75.2
                    128    63.7, 61.8       57.4 to 67.7      42.8 to 95.4
write, group 1      128    109.2, 60.2      105.9 to 111.3    45.0 to 75.2
                    128    150.1, 60.4      147.9 to 153.9    44.7 to 84.9
write, group 2      128    206.3, 60.6      203.0 to 208.7    42.3 to 75.5
                    128    247.4, 60.8      245.0 to 251.0    42.0 to 75.7
write, group 3      128    291.8, 60.4      287.6 to 293.8    42.5 to 85.5
                    128    331.1, 61.6      293.0 to 335.6    42.5 to 93.0
read, group 0       128    65.4, 23.7       62.8 to 68.3      3.9 to 58.5
read, group 1       128    151.1, 31.1      148.3 to 154.0    10.4 to 52.0
read, group 2       128    247.8, 48.4      245.3 to 250.9    27.9 to 70.1
read, group 3       128    332.0, 43.0      249.6 to 335.8    17.7 to 91.4
east-end, group 0   128    65.8, 77.0       58.2 to 74.7      41.2 to 106.0
east-end, group 1   128    152.3, 40.1      148.9 to 154.3    10.9 to 98.4
east-end, group 2   128    250.1, 79.4      244.7 to 258.3    50.1 to 103.3
east-end, group 3   128    333.3, 75.7      249.6 to 337.5    28.8 to 101.7
east-end, header    46     199.0, 94.1      169.1 to 226.9    89.0 to 101.4
ack register        18     215.4, 145.2     211.2 to 216.7    140.0 to 171.6
range result        35     224.9, 131.0     214.0 to 232.2    124.6 to 135.4
==================  =====  ===============  ================  ================

The first write register of each group stands in its first channel and the
second in its second channel, as planned. The read registers stand in the
second channels. The east-end station is not at the east end. Each quarter of
it stands in the second channel of its own group or just above it, so the read wires barely
cross the wall and the long hop of the replay read moves to the stage from the
east-end station to the output stage, which is 131 to 181 um for groups 0, 1
and 3.

The port registers are not at the pins either. The input slots of slices 2
and 3 stand 184 and 265 um east of the qm\_ pins, and the output stage of
slices 0 and 1 stands 268 and 172 um west of the mac\_ pins. The long east-west
crossing of a lane therefore falls into a port stage, which is why the two
port stages of the new-flit bus have the least slack of the data stages
(section 5). The Picotee-ERS specification, section 3.1, assumes that every
port is registered at the pins, and its port budgets hold only while these
stages keep their slack.

4 Repeaters and layers
======================

The placed database of run 006 has no wires. The flow assigns signals to M2
to M7 and clocks to M4 to M7, and keeps M8 and M9 for the supply mesh. The
qm\_ and mac\_ flit pins alternate between M4 (288 pins) and M6 (288 pins) on
each edge, and the 33 ack\_ pins alternate between M5 (16) and M7 (17). Of
these, ack_valid and ack_word[16:0] feed the 18 flops of the ack register.

The routed database of backend_2 holds the older RTL 87bf2dc, before the
grant's queue and timestamp moved into the input slots, and it ended detailed
route with 11 violations on M4. Its wires show where the router put each bus.
The table gives the routed length by layer of the nets between the stations of
each bus, in um. A net that feeds two stations is counted in each stage that
it serves, so the header stage's nets are in both the new-flit and the
buffer-write rows, and the length of a segment is taken from its shape.

==============  ======  ======  ======  ======  ======  ======  ========
Bus             M2      M3      M4      M5      M6      M7      Total
==============  ======  ======  ======  ======  ======  ======  ========
New flit        43,836  70,884  73,880  47,064  84,537  7,766   327,967
Buffer write    19,059  61,089  33,866  33,511  47,492  5,530   200,547
Replay read     14,543  27,351  10,160  18,689  22,623  1,296   94,662
Metadata read   1,281   3,109   7,563   6,142   16,474  2,103   36,672
Ack             509     961     477     16      3       12      1,978
==============  ======  ======  ======  ======  ======  ======  ========

The new-flit and metadata buses run mostly on M4 and M6 with their turns on M3
and M5, close to the plan. The buffer-write taps go down on M3 and M5 rather
than M5 and M7. The replay read from each second channel to the east-end
station is short and vertical (M3 and M5). From the east-end station to the
output stage the groups 0 and 1 use M6 (3,321 and 3,615 um) and groups 2 and
3 stay below it. The ack bus never leaves the lower layers.

5 Stage timing
==============

The table gives every station stage with the distance between the centroids
of its two stations, the repeaters between them (buffers + inverters, and
delay cells in the routed database) and the worst setup slack in func at SS.
The placed columns are run 006 (RTL e86434f, ideal clocks, placement
parasitics). The routed columns are backend_2 (RTL 87bf2dc, extracted
parasitics of its finish stage, propagated clocks) and do not describe the
current RTL.

============================  =========  ===========  ========  =================  ========
Stage                         Distance   Placed       Placed    Routed 87bf2dc     Routed
                              (um)       repeaters    slack     repeaters          slack
============================  =========  ===========  ========  =================  ========
qm\_ pins to input slots      127.2      679 + 0      +426.6    796 + 0 + 1,118    +88.9
input slots to header         11.7       2 + 0        +878.8    2 + 0 + 834        +800.2
header to middle station      103.1      736 + 559    +651.2    765 + 559 + 259    +369.7
middle station to output      37.8       71 + 0       +782.7    104 + 0 + 355      +549.3
output stage to mac\_ pins    161.6      1,205 + 559  +283.6    1,213 + 559 + 0    +112.5
header to write, group 0      145.4      111 + 128    +939.0    92 + 128 + 8       +823.9
                              103.9      128 + 128    +933.6    128 + 128 + 8      +820.3
header to write, group 1      59.9       246 + 128    +907.5    254 + 128 + 0      +806.2
                              79.4       256 + 128    +842.6    256 + 128 + 0      +789.7
header to write, group 2      135.4      75 + 128     +816.3    72 + 128 + 176     +588.0
                              176.4      137 + 128    +817.4    126 + 128 + 176    +574.3
header to write, group 3      221.2      143 + 128    +742.9    103 + 128 + 8      +713.0
                              259.3      145 + 128    +736.3    141 + 128 + 8      +708.2
write to SRAM, group 0        36.9       256 + 256    +1,023.6  256 + 256 + 0      +972.2
write to SRAM, group 1        36.7       256 + 256    +1,029.7  256 + 256 + 509    +706.7
write to SRAM, group 2        37.1       256 + 256    +1,027.7  256 + 256 + 503    +729.7
write to SRAM, group 3        36.5       256 + 256    +1,012.4  256 + 256 + 0      +948.2
SRAM to read, group 0         41.2       0 + 0        +757.4    0 + 0 + 0          +691.2
SRAM to read, group 1         34.4       0 + 0        +732.8    0 + 0 + 0          +703.0
SRAM to read, group 2         25.1       0 + 0        +716.0    0 + 0 + 0          +685.5
SRAM to read, group 3         21.1       0 + 0        +686.2    0 + 0 + 0          +667.1
read to east-end, group 0     53.7       1 + 128      +994.9    4 + 128 + 124      +815.3
read to east-end, group 1     10.3       0 + 128      +1,019.2  0 + 128 + 2        +895.3
read to east-end, group 2     33.3       0 + 128      +1,002.7  3 + 128 + 1        +855.1
read to east-end, group 3     34.0       16 + 128     +996.5    18 + 128 + 149     +831.9
east-end to output, group 0   181.0      14 + 0       +896.7    13 + 0 + 326       +491.5
east-end to output, group 1   131.3      21 + 0       +803.8    11 + 0 + 57        +625.9
east-end to output, group 2   44.0       33 + 0       +818.2    52 + 0 + 69        +694.4
east-end to output, group 3   130.8      3 + 0        +899.7    16 + 0 + 173       +663.9
metadata to east-end header   85.6       7 + 0        +603.7    28 + 0 + 0         +470.6
east-end header to output     30.7       0 + 0        +879.6    21 + 0 + 2         +745.5
ack\_ pins to ack register    75.1       18 + 0       +394.5    18 + 0 + 19        +245.0
ack register to range result  23.7       2 + 16       +223.2    1 + 24 + 0         +171.2
============================  =========  ===========  ========  =================  ========

The two write registers of a group share one row pair, first channel above
second. The write-to-SRAM rows give both channels of a group together, with
the first channel's distance and the worse slack. A stage from a port includes the external delay of the
interface (Picotee-ERS specification, section 3.1). A stage is timed to the D
pins of its flops, because the SI pins of the placed scan flops are also
timed in func and their paths do not belong to the bus.

The tightest data stages are the two port stages of the new-flit bus. On the
routed database they keep +88.9 ps (qm\_ pins to the input slots, with 1,118
delay cells from hold repair) and +112.5 ps (output stage to the mac\_ pins).
The ack register to range result stage is the tightest of all at placement
(+223.2 ps). It holds the modular range check, which the specification puts
in the cycle of the ack register.

6 Latency
=========

The testbench measured both latencies without contention in test=latency on
RTL e86434f (``signoff run --only lock,design,bench``). The table gives them
against the limits of the Picotee-ERS specification, section 5, whose cycle
table maps each cycle to the stations above.

=================================  =====  ========
Latency                            Limit  Measured
=================================  =====  ========
new flit, west pins to east pins   6      3
nack to first replayed flit        8      7
=================================  =====  ========

The new-flit bus has three spare cycles, so a station may still be added to
it if routed timing of the port stages needs one. The replay bus has one.

7 Open points
=============

The following points are not closed:

* sign-off timing of every stage on a routed database of RTL e86434f, which
  replaces the placed slack column;
* a routed database of RTL e86434f, since backend_2 holds 87bf2dc and ended
  detailed route with 11 violations on M4;
* the port registers, which stand up to 268 um from their pins, so the port
  budgets of the Picotee-ERS specification, section 3.1, rest on placed slack
  rather than on registers at the pins;
* the layer lengths, which come from the older routed database and count a net
  that serves two stages in both.

The figures are made by ``make bus-report``, which reads the database named by
BUS_DB and, for a routed database, the SPEF named by BUS_SPEF. It only reads
them.
