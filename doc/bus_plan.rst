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

The table gives each bus as built in the routed database of run 010 (RTL
54197cc, NUM_QUEUES 24). The repeaters are the buffers, inverters and delay
cells that the database holds between consecutive stations, summed over the
stages of the bus. The slack is the worst setup slack of any of its stages in
func at SS.

==============  =====  ============================================  =======  =========  =======  ========
Bus             Bits   Registers on the way                          Buffers  Inverters  Delay    Worst
                                                                                         cells    slack
==============  =====  ============================================  =======  =========  =======  ========
New flit        576    input slots, header stage, middle station,    2,950    1,118      2,591    +134.4 ps
                       output stage
Buffer write    4x128  write registers of the eight channels         2,326    2,048      1,102    +639.7 ps
Replay read     512    read registers, east-end station, output      115      512        1,097    +438.6 ps
                       stage
Metadata read   46     east-end station, output stage                68       0          28       +444.4 ps
Ack             18     ack register, range result                    19       27         19       +169.1 ps
==============  =====  ============================================  =======  =========  =======  ========

The slacks come from ``make bus-report`` on the routed database of run 010,
timed by OpenSTA at SS with propagated clocks on the parasitics that the
whole sign-off run of run 010 extracted (its SS SPEF), under the func
constraints of the flow. The sign-off's own worst setup slack in func at SS
is -1.3 ps, on a control path from the input slots' read pointer to the header
stage, which belongs to no bus. Every stage that starts or ends at an SRAM
rests on the typical-only macro view and is an estimate.

The flops of every station are SDFH, whose only output is QN, so each bit
leaves its launching station through one inverter. These inverters are counted
with the repeaters because the database holds them on the bus. Most delay
cells come from hold repair.

2 Floorplan
===========

The floorplan of run 010 built a die of 356.35 by 180.09 um around a core of
352.03 by 175.77 um. The wall stands from y 2.16 to 86.16 um and the logic band
above it from 86.16 to 177.93 um. The 576 flit lanes enter the west edge and
leave the east edge between y 88.3 and 169.1 um, on M4 and M6 in turn (288
pins each), and the 33 ack\_ pins alternate between M5 (16) and M7 (17) on the
north edge. The SRAM groups are centred at x 44.6, 129.6, 226.7 and 311.7 um
and the metadata register files sit on top of the wall at y 103.5 um.

At the 180 um per repeater that the platform's M6 allows for 100 ps
(Picotee-ERS specification, section 6), only the replay read of groups 0 and 1
and the metadata read of the western pairs need a repeater on the way. The
global route of run 010 had no overflow on any layer and put a peak of 381 of
the 984 M6 tracks over the wall to use.

3 Stations as routed
====================

The placer does not keep the lanes at the planned stations. Each 128-bit
slice of the flit is pulled towards the slice group that writes and reads it,
so most stations of slice s stand over slice group s instead of along a
straight lane. The table gives the centroid of each station's flops and the
box they span in run 010, in um.

==================  =====  ===============  ================  ================
Station             Flops  Centroid x, y    Span in x         Span in y
==================  =====  ===============  ================  ================
input slots         1,118  110.9, 110.0     3.1 to 282.4      87.1 to 132.4
input, slice 0      256    10.1, 96.3       3.1 to 21.1       87.1 to 105.7
input, slice 1      256    13.2, 114.3      3.3 to 24.5       100.8 to 124.6
input, slice 2      256    180.8, 100.5     21.4 to 205.7     87.3 to 124.3
input, slice 3      256    263.3, 125.2     11.3 to 282.4     99.8 to 132.4
header stage        575    117.2, 107.5     8.7 to 286.4      64.9 to 131.1
middle station      559    198.7, 86.5      56.8 to 336.7     47.7 to 107.9
output stage        1,119  228.1, 99.7      61.6 to 352.1     60.3 to 132.4
output, slice 0     256    92.7, 91.9       61.6 to 214.7     62.0 to 106.5
output, slice 1     256    174.3, 88.0      110.0 to 257.3    60.3 to 111.4
output, slice 2     256    284.6, 115.5     252.7 to 344.8    104.1 to 132.4
output, slice 3     256    344.6, 100.0     335.6 to 352.1    89.5 to 111.4
east-end, group 0   128    66.4, 75.2       60.7 to 110.9     40.6 to 106.5
east-end, group 1   128    151.7, 42.2      111.0 to 154.1    13.6 to 73.6
east-end, group 2   128    249.3, 83.0      241.9 to 257.9    42.8 to 106.8
east-end, group 3   128    333.7, 67.1      324.0 to 337.0    14.4 to 103.8
east-end, header    46     188.6, 94.8      146.4 to 226.4    87.9 to 103.0
ack register        18     211.6, 173.2     184.4 to 215.2    161.9 to 176.4
range result        51     219.1, 138.6     212.7 to 226.0    125.7 to 150.0
==================  =====  ===============  ================  ================

The write registers stand in their channels and the read registers in the
second channel of each group, as planned. The east-end station is not at the
east end. Each quarter of it stands in or just above the second channel of its
own group, so the long hop of the replay read falls into the stage from the
east-end station to the output stage, 186 um for group 0.

The port registers are not at the pins either. The input slots of slices 2
and 3 stand 181 and 263 um east of the qm\_ pins, and the output stage of
slices 0 and 1 stands 264 and 182 um west of the mac\_ pins. The port stages
of the new-flit bus therefore carry the long east-west crossing and keep the
least slack of the data stages (+134.4 and +142.3 ps). The Picotee-ERS
specification, section 3.1, assumes that every port is registered at the
pins, and its port budgets hold only while these stages keep their slack.

4 Layers
========

The flow routes signals on M2 to M7 and clocks on M4 to M7, and keeps M8 and
M9 for the supply mesh. The table gives the routed length by layer of the nets
between the stations of each bus in run 010, in um. A net that feeds two
stations is counted in each stage that it serves.

==============  ======  ======  ======  ======  ======  ======
Bus             M2      M3      M4      M5      M6      M7
==============  ======  ======  ======  ======  ======  ======
New flit        38,048  69,146  85,238  47,763  80,086  7,276
Buffer write    20,109  66,155  36,289  35,087  47,204  2,880
Replay read     16,307  29,775  9,462   16,107  20,066  2,165
Metadata read   1,570   3,181   8,392   6,295   16,007  1,897
Ack             454     907     555     16      4       20
==============  ======  ======  ======  ======  ======  ======

The new-flit and metadata buses run mostly on M4 and M6 with their turns on M3
and M5, as planned. The buffer-write taps go down on M3 and M5 rather than M5
and M7. The ack bus stays on the lower layers.

5 Stage timing
==============

The table gives every station stage of run 010 with the distance between the
centroids of its two stations, the repeaters between them (buffers, inverters
and delay cells) and the worst setup slack in func at SS, timed as in
section 1. A stage from a port includes the external delay of the interface
(Picotee-ERS specification, section 3.1). A stage is timed to the D pins of
its flops, because the SI pins of the scan flops are also timed in func and
their paths do not belong to the bus.

====================================  =============  ===============  ==========
Stage                                 Distance (um)  Repeaters        Slack (ps)
====================================  =============  ===============  ==========
qm\_ pins to input slots              129.6          783 + 0 + 1,013  +134.4
input slots to header                 8.7            3 + 0 + 1,026    +705.9
header to middle station              102.5          824 + 559 + 110  +297.6
middle station to output              42.6           121 + 0 + 442    +468.6
output to mac\_ pins                  157.2          1,219 + 559 + 0  +142.3
header to write 0, channel 0          140.5          119 + 128 + 0    +922.4
write 0, channel 0 to SRAMs, group 0  37.3           128 + 128 + 0    +981.8
header to write 0, channel 1          98.7           131 + 128 + 0    +920.6
write 0, channel 1 to SRAMs, group 0  37.2           128 + 128 + 0    +978.1
header to write 1, channel 0          55.4           270 + 128 + 0    +795.3
write 1, channel 0 to SRAMs, group 1  36.5           129 + 128 + 262  +708.3
header to write 1, channel 1          80.2           281 + 128 + 0    +800.7
write 1, channel 1 to SRAMs, group 1  36.5           128 + 128 + 255  +639.7
header to write 2, channel 0          135.6          114 + 128 + 41   +774.5
write 2, channel 0 to SRAMs, group 2  37.3           128 + 128 + 249  +813.7
header to write 2, channel 1          176.7          154 + 128 + 41   +661.5
write 2, channel 1 to SRAMs, group 2  36.7           130 + 128 + 254  +752.5
header to write 3, channel 0          220.5          83 + 128 + 0     +692.7
write 3, channel 0 to SRAMs, group 3  37.3           128 + 128 + 0    +984.2
header to write 3, channel 1          260.5          147 + 128 + 0    +688.1
write 3, channel 1 to SRAMs, group 3  37.1           128 + 128 + 0    +957.7
SRAMs, group 0 to read, group 0       31.7           0 + 0 + 0        +699.7
read, group 0 to east-end, group 0    43.3           3 + 128 + 85     +832.3
east-end, group 0 to output           186.2          20 + 0 + 339     +438.6
SRAMs, group 1 to read, group 1       36.2           1 + 0 + 0        +706.0
read, group 1 to east-end, group 1    14.3           0 + 128 + 93     +865.5
east-end, group 1 to output           133.8          20 + 0 + 113     +518.0
SRAMs, group 2 to read, group 2       35.3           2 + 0 + 0        +598.9
read, group 2 to east-end, group 2    26.2           2 + 128 + 0      +968.6
east-end, group 2 to output           37.9           45 + 0 + 141     +679.6
SRAMs, group 3 to read, group 3       24.6           0 + 0 + 0        +657.1
read, group 3 to east-end, group 3    28.6           13 + 128 + 65    +852.0
east-end, group 3 to output           138.1          9 + 0 + 261      +625.8
metadata macros to east-end header    75.3           6 + 0 + 0        +444.4
east-end header to output             44.5           62 + 0 + 28      +617.8
ack\_ pins to ack register            43.4           18 + 0 + 19      +251.7
ack register to range result          42.2           1 + 27 + 0       +169.1
====================================  =============  ===============  ==========

The tightest data stages are the two port stages of the new-flit bus. The
ack register to range result stage keeps +169.1 ps. It holds the modular range
check, which the specification puts in the cycle of the ack register.

6 Latency
=========

The testbench measured both latencies without contention in test=latency on
RTL 54197cc. The table gives them against the limits of the Picotee-ERS
specification, section 5, whose cycle table maps each cycle to the stations
above.

=================================  =====  ========
Latency                            Limit  Measured
=================================  =====  ========
new flit, west pins to east pins   6      3
nack to first replayed flit        8      7
=================================  =====  ========

The new-flit bus has three spare cycles, so a station may still be added to it
if the port stages need one. The replay bus has one.

7 Open points
=============

The port registers stand up to 264 um from their pins, so the port budgets of
the Picotee-ERS specification, section 3.1, rest on the slack of the port
stages rather than on registers at the pins. The figures are made by ``make
bus-report``, which reads the database named by BUS_DB and the SPEF named by
BUS_SPEF, and only reads them.
