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

Release 1.2 is the routed layout of release 1.1 with the replay timer added by
a functional ECO. The ECO moves no 1.1 cell and routes again only the nets
that reach its new cells or run over them, so every station stands where run
025 (the whole sign-off run of 257538a, release 1.1) placed it. Figures of the
placement are therefore those of run 025. Run 030, the release run of 1.2,
built e4ad804 from a fresh clone and passed its sign-off (SIGNOFF PASS).

Release 1.3 changes no cell. It joins four spare gates to the range result's
valid bit by wires alone and routes 10 nets again (Picotee-ERS integration
notes, section 10.5). Figures of timing and wiring are those of run 036, the
release run of 1.3, which built 2f30017 from a fresh clone and passed its
sign-off (SIGNOFF PASS). None of the 10 nets belongs to the new-flit,
buffer-write, replay-read or metadata-read bus, and the bus report of run 036
reads every figure of those buses as run 030's. Four belong to the ack bus,
on its stage from the ack register to the range result: _00023_ (QN of the
nack flag), _40533_ (the range term) and the new nets r13_keep_n and
r13_keep. On that stage run 036 reads +70.2 ps of setup at SS and +614.0 ps
at FF, against +117.0 and +635.3 ps in run 030, with one more inverter and
the same hold. Each figure below names its run.

The table gives the route of each bus, which the ECO keeps.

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
header bits that the east-end station rebuilds. In release 1.2 an expiry of
the replay timer enters the range result as a nack, after the ack register,
so the path from the north pins is the one of release 1.1. The next table
gives the repeaters and the worst slack of each bus in run 036. Repeaters are
the buffers, inverters and delay cells between consecutive stations, summed
over the stages of the bus. The slacks are the worst of any stage of the bus
in func, in ps (section 4), and (e) marks a figure that rests on the macro
view.

==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========
Bus             Buffers  Inverters  Delay   Total    Setup SS     Setup FF     Hold SS      Hold FF
                                    cells
==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========
New flit        4,125    1,118      1,686   6,929    +243.0       +499.6       +29.1        +2.3
Buffer write    4,139    2,048      505     6,692    +546.1       +815.5       +65.6        +9.1 (e)
Replay read     1,223    512        155     1,890    +490.0       +817.1 (e)   +33.4        +9.6
Metadata read   179      184        0       363      +393.9 (e)   +700.3 (e)   +183.9       +103.2
Ack             25       25         18      68       +70.2        +390.0       +71.8        +30.1
==============  =======  =========  ======  =======  ===========  ===========  ===========  ===========

Every station flop is an SDFH, whose only output is QN. On a stage without
logic, each bit leaves its launching station through one inverter, and these
inverters are counted with the repeaters because the database holds them on
the bus. Where logic follows the station, as behind the input slots and the
middle and east-end stations, the inversion is taken into that logic and the
stage has no such inverters. Most delay cells come from hold repair, and
1,639 of the new-flit bus's 1,686 stand on its two west stages. Every stage
of the buses but the ack bus has as many repeaters as in run 025. The ack bus
has 4 buffers and 2 inverters more than its 61 repeaters of run 025, all on
its stage into the range result, where the patch's logic joins it, and
release 1.3 adds one more inverter there, the spare that drives the gated
range term.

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
legalization. In run 025 the centres of the 1,118 input-slot flops lie
between x 3.3 and 15.5 um and those of the 1,119 output-stage flops between
x 345.4 and 353.1 um. Release 1.2 keeps them there, since its sign-off holds
the placement of every 1.1 cell frozen (run 030: 0 changes).

The middle station and the east-end station are left to the placer, and so
is the header stage, which the placer set down beside the input column in
run 025. With the middle and east-end stations in columns as well, every
lane at the height of the metadata register files had to cross them on M6,
and global route did not converge (run 012).

2.2 Stations as placed
----------------------

The table gives the centroid of each station's flops and the box that their
centres span in the final database of run 025, in um. The stations of the
flit path are also given by slice s (data bits 128s to 128s + 127), and the
east-end station by slice group. The ECO moves none of these flops. Its only
flop in a station is u_ack.word_timeout, which joins the range result, whose
52 flops have their centroid at 227.3, 140.6 um in run 030 within the same
box. The bus report of run 030 reads every other row as run 025 did.

==================  =====  ===============  ================  ================
Station             Flops  Centroid x, y    Span in x         Span in y
==================  =====  ===============  ================  ================
input slots         1,118  7.0, 127.6       3.3 to 15.5       88.4 to 167.5
header stage        575    24.3, 116.3      12.4 to 116.8     87.1 to 152.1
header, slice 0     128    18.4, 96.0       12.4 to 23.1      87.1 to 105.4
header, slice 1     128    21.0, 110.2      16.3 to 26.1      101.9 to 122.4
header, slice 2     128    23.5, 125.0      18.4 to 28.5      107.1 to 134.9
header, slice 3     128    19.8, 139.7      16.1 to 26.4      114.6 to 152.1
middle station      559    199.6, 95.3      58.4 to 335.9     53.6 to 123.8
middle, slice 0     128    64.8, 89.6       58.4 to 71.1      63.6 to 104.9
middle, slice 1     128    150.4, 90.7      146.5 to 156.4    63.0 to 104.9
middle, slice 2     128    247.4, 90.6      242.4 to 251.2    53.6 to 114.6
middle, slice 3     128    331.9, 108.8     326.9 to 335.9    93.0 to 123.8
output stage        1,119  350.7, 128.2     345.4 to 353.1    88.4 to 169.4
east-end, group 0   128    67.0, 72.6       63.6 to 74.7      41.2 to 105.2
east-end, group 1   128    152.1, 38.8      149.5 to 154.1    12.3 to 61.4
east-end, group 2   128    248.9, 62.7      244.9 to 253.0    28.5 to 98.7
east-end, group 3   128    333.8, 82.5      331.1 to 336.1    47.9 to 120.8
east-end, header    46     207.9, 93.6      203.9 to 213.6    91.1 to 96.0
ack register        18     219.1, 163.2     215.8 to 220.7    154.8 to 176.7
range result        51     227.5, 140.8     219.1 to 237.4    124.6 to 147.3
==================  =====  ===============  ================  ================

The input slots and the output stage of each slice span the same rows within
2 um (slice 0 from y 88.4 to 107.1 um, slice 3 from y 142.2 to 162.7 um), so
every slice leaves the block at the height at which it enters. The write
registers of six channels stand in their channels (y 42.0 to 76.3 um), while
those of the second channels of groups 2 and 3 reach y 90.9 and 96.0 um,
above the top of the wall at y 86.2 um. The read registers stand in the
second channel of each group (y 5.8 to 74.9 um), as planned. The header stage
spans x 12.4 to 116.8 um only because of its 63 header_meta flops, and its
512 data flops stand between x 12.4 and 28.5 um.

2.3 What the first bus plan did not keep
----------------------------------------

The first bus plan (Picotee-ERS specification, section 9.5) put every station
on a straight lane across the band: the header stage beside the west pins,
the middle station at mid-die, the east-end station at the east end of the
wall, and each lane at its pin height from edge to edge. Run 025 keeps the
registers at the two edges and the header stage beside the west pins, and
release 1.2 keeps run 025's placement. The table compares the plan with the
stations as placed.

==================  ==========================  ==============================================
Station             First bus plan              Run 025
==================  ==========================  ==============================================
input slots         at the qm\_ pins            column at x 3 to 16 um, each flop at its
                                                lane's height
header stage        beside the west pins        data flops of every slice at x 12.4 to 28.5 um
                                                (centroids x 18.4 to 23.5 um)
middle station      at mid-die, on the lanes    each slice over its own slice group
                                                (centroids x 64.8, 150.4, 247.4 and 331.9 um),
                                                at y 89.6 to 108.8 um, just above the top of
                                                the wall
east-end station    at the east end of the      in or above the second channel of each group
                    wall                        (centroids x 67.0, 152.1, 248.9 and 333.8 um)
output stage        at the mac\_ pins           column at x 345 to 353 um, each flop at its
                                                lane's height
==================  ==========================  ==============================================

The lanes are therefore not straight between the port columns. A lane leaves
the input column at its pin height (y 88 to 168 um), reaches the header stage
beside it, runs south and east to the middle station of its slice, and
returns north and east to the output column at its pin height. The crossing
of the die falls into the stages from the header to the middle station
(196.3 um between centroids) and from the middle station to the output
(184.0 um), and a replay from group 0 crosses 339.4 um from the east-end
station to the output column. The port stages are 8.0 um (qm\_ pins to input
slots) and 6.1 um (output stage to mac\_ pins) long. These distances are
those of run 025, which the frozen placement keeps.

3 Layers
========

The flow routes signals on M2 to M7 and clocks on M4 to M7, and keeps M8 and
M9 for the supply mesh. The qm\_ and mac\_ pins stand on M4 and M6 in turn (288
pins each), and the ack\_ pins on M5 (16) and M7 (17). Releases 1.2 and 1.3
keep every pin where release 1.1 placed it (runs 030 and 036: 0 changes to
pins and pin order).
The table gives the routed length by layer of the nets between the stations
of each bus in run 036, in um. A net that feeds two stations is counted in
each stage that it serves.

==============  ======  ======  =======  ======  ======  ======
Bus             M2      M3      M4       M5      M6      M7
==============  ======  ======  =======  ======  ======  ======
New flit        44,934  72,958  93,275   39,911  79,241  5,799
Buffer write    52,425  78,103  108,566  47,004  88,266  6,867
Replay read     26,020  40,067  38,834   29,246  44,955  3,863
Metadata read   4,858   4,727   8,932    6,439   15,370  1,854
Ack             844     1,205   804      57      2       17
==============  ======  ======  =======  ======  ======  ======

The new-flit and metadata buses run mostly on M4 and M6 with their turns on M3
and M5, as planned. The buffer-write taps go down on M3 and M5 rather than M5
and M7, and the replay read leaves the wall on M3 to M6 in about equal parts.
The ack bus stays on the lower layers. Against run 030 it gained 21 um on
M2, 21 um on M3, 43 um on M4 and 8 um on M5, the nets that the 1.3 change
routed again.

The ECO holds every wire that it does not route again, so most wires of the
buses are those of release 1.1's route, and the lengths above differ from
run 025's by the bus nets that it routed again. Global route of run 025
ended without overflow on any layer after 10 extra iterations, with a peak
of 367 of the 984 M6 tracks over the wall in use, and its detailed route
ended without violations.

The ECO of run 030 then routed the 2,721 nets that reach its new cells or run
over them, 2,023 of them without their old wires, with the other 64,333 nets
held. Its global route ended without overflow at 2.81% of its capacity in use.
Its detailed route went from 14,606 violations to 0 in seven iterations, in
one round of 29 min 11 s at 8 threads with a peak of 38.8 GB. The router wrote
78 held wires again, among them the 73 held nets of the clock tree's
non-default rules (the 74th is one of the nets routed). The route stage
compared each of the 78 with its held shapes and found none changed, so no
held net moved. The routing check of run 030's sign-off passed on the final
database with 0 violations.

The 1.3 change of run 036 routed 10 nets, with the other 67,048 held in the
same way. Its detailed route went from 37 violations to 0 in two iterations,
in 22 min 10 s at 8 threads with a peak of 38.2 GB, and moved no held net. It
added 154.6 um of wire on M2 to M5, and the routing check of run 036's
sign-off passed with 0 violations.

4 Stage timing
==============

The table gives every station stage of run 036 with the distance between the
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
qm\_ pins to input slots                  8.0            538 + 0 + 1,122    +243.0    +499.6    +66.6    +16.1
input slots to header                     28.6           46 + 0 + 517       +845.0    +1031.2   +29.1    +2.3
header to middle station                  196.3          1,703 + 559 + 47   +469.4    +831.6    +91.2    +39.4
middle station to output                  184.0          1,279 + 0 + 0      +525.6    +824.9    +67.1    +25.6
output to mac\_ pins                      6.1            559 + 559 + 0      +462.7    +555.6    +81.8    +40.9
header to write 0, channel A              56.2           71 + 128 + 0       +857.1    +1043.2   +65.6    +26.5
write 0, channel A to SRAMs, group 0 (e)  37.6           128 + 128 + 0      +810.0    +987.3    +127.0   +35.6
header to write 0, channel B              95.6           134 + 128 + 0      +836.6    +1018.9   +115.3   +58.4
write 0, channel B to SRAMs, group 0 (e)  37.6           128 + 128 + 0      +845.1    +997.2    +116.9   +31.4
header to write 1, channel A              140.6          304 + 128 + 0      +733.8    +916.3    +128.8   +64.1
write 1, channel A to SRAMs, group 1 (e)  36.9           128 + 128 + 135    +745.9    +952.7    +71.6    +11.1
header to write 1, channel B              181.2          357 + 128 + 0      +697.7    +903.6    +162.1   +87.9
write 1, channel B to SRAMs, group 1 (e)  36.1           128 + 128 + 243    +705.9    +931.4    +69.9    +9.1
header to write 2, channel A              237.5          487 + 128 + 0      +578.6    +847.8    +240.5   +139.6
write 2, channel A to SRAMs, group 2 (e)  37.1           128 + 128 + 127    +780.4    +963.7    +69.2    +10.1
header to write 2, channel B              277.9          517 + 128 + 0      +575.1    +843.5    +246.6   +148.7
write 2, channel B to SRAMs, group 2 (e)  37.1           128 + 128 + 0      +819.9    +988.5    +131.4   +44.8
header to write 3, channel A              323.1          614 + 128 + 0      +546.1    +815.5    +298.6   +173.0
write 3, channel A to SRAMs, group 3 (e)  36.4           128 + 128 + 0      +864.2    +1008.8   +127.9   +40.0
header to write 3, channel B              362.1          631 + 128 + 0      +558.4    +828.8    +318.5   +177.0
write 3, channel B to SRAMs, group 3 (e)  37.0           128 + 128 + 0      +776.6    +964.0    +168.6   +62.9
SRAMs, group 0 to read, group 0 (e)       23.6           0 + 0 + 0          +752.3    +868.3    +123.8   +144.3
read, group 0 to east-end, group 0        32.4           2 + 128 + 71       +919.6    +1073.6   +57.0    +18.6
east-end, group 0 to output               339.4          577 + 0 + 0        +490.0    +822.7    +241.1   +130.7
SRAMs, group 1 to read, group 1 (e)       36.3           0 + 0 + 0          +647.6    +817.1    +200.7   +176.7
read, group 1 to east-end, group 1        10.9           0 + 128 + 0        +1009.9   +1107.0   +33.4    +9.6
east-end, group 1 to output               287.9          412 + 0 + 0        +675.2    +910.1    +179.8   +96.4
SRAMs, group 2 to read, group 2 (e)       22.9           0 + 0 + 0          +654.4    +819.4    +101.0   +131.6
read, group 2 to east-end, group 2        17.9           1 + 128 + 84       +925.7    +1073.7   +40.6    +9.6
east-end, group 2 to output               167.3          176 + 0 + 0        +753.7    +971.6    +100.3   +44.3
SRAMs, group 3 to read, group 3 (e)       35.9           0 + 0 + 0          +781.2    +892.8    +58.7    +112.6
read, group 3 to east-end, group 3        24.5           0 + 128 + 0        +897.9    +1060.3   +61.9    +16.7
east-end, group 3 to output               62.6           55 + 0 + 0         +808.5    +1010.7   +59.4    +23.2
metadata macros to east-end header (e)    95.7           83 + 184 + 0       +393.9    +700.3    +224.2   +183.6
east-end header to output                 177.4          96 + 0 + 0         +747.5    +940.6    +183.9   +103.2
ack\_ pins to ack register                61.0           18 + 0 + 18        +257.3    +390.0    +71.8    +30.1
ack register to range result              30.8           7 + 25 + 0         +70.2     +614.0    +99.5    +43.7
========================================  =============  =================  ========  ========  =======  =======

The figures come from ``make bus-report`` on the final database of run 036
and its extraction by the finish stage (6_final.spef), which both corners
read, timed by OpenSTA with propagated clocks under the func constraints of
the flow. That file equals the parasitics that the run's sign-off extracted
(SS.spef) but for its date line. Port delays count from the register nearest
the mean clock arrival at both corners, as in the hand-off constraints.

Every stage meets setup and hold at both corners. The tightest setup is at SS
from the ack register to the range result, +70.2 ps at u_ack.word_valid, the
valid bit that the 1.3 change gates. In run 030 it was +117.0 ps at acked[2],
12.2 ps less than in run 025, after the 1.2 patch's logic had joined that
stage (313 logic cells on it against 278). Release 1.3 adds its OAI21 as
logic (314) and its last inverter as a repeater. The sign-off of run 036
reads +50.6 ps at that bit, on the path from acked[0] through the S = A
compare, which starts at no station of the ack bus. Every other stage reads
as in run 030, but for 0.1 ps of setup at SS on the ack pins' stage. The qm\_ port stage, where hold repair put
1,122 delay cells between the pins and the input column, keeps +243.0 ps. The
tightest hold is at FF from the input slots to the header stage (+2.3 ps at
header_meta[38]), as in run 025. The other stages, with the same repeaters as
in run 025, moved by up to 68.0 ps of setup at SS (from +773.9 to +705.9 ps,
write registers of group 1's second channel into their SRAMs) and by up to
11.2 ps of hold at FF (from +141.9 to +130.7 ps, east-end station of group 0
to the output). The cause was not looked into. The stages that had less than
20 ps of hold at FF in run 025 lost at most 0.8 ps.

The whole sign-off run of run 036 timed the same database. The table gives its
worst slack in func next to the bus report's worst stage. Its worst setup at
SS runs from reg_addr[2] through the 1.1 read select and the patch's mux to
reg_rdata[3]. That path belongs to no bus. The ECO's swap stage has a setup
target of 30 ps and stopped at +31.2 ps in run 030. In the ECO's trial (run
029) its target was 2 ps, and on the same routed database it stopped at
+4.3 ps, so the target was raised for the release. The sign-off's worst
hold at FF runs from
u_replay_buffer.g_slice[0].write_row_q[0][10] to the address pin addr_in[2] of
the SRAM u_replay_buffer.g_slice[1].g_bank[2]. That path belongs to no bus
either and ends at a macro pin, so its figure is an estimate. The bus report
times with the flow's own setup of the corners, so its figure for a stage can
differ from the sign-off's by about a picosecond.

==============  =============================================  ===============
Check           Sign-off of run 036                            Bus report
==============  =============================================  ===============
setup at SS     +31.2 ps at reg_rdata[3], no bus               +70.2 ps
hold at FF      +2.1 ps (e) at addr_in[2] of an SRAM, no bus   +2.3 ps
==============  =============================================  ===============

5 Latency
=========

The latencies are counted in core cycles without contention, as the
Picotee-ERS specification, section 5, defines them, whose cycle table maps
each cycle to the stations above. Release 1.2 adds the replay that an expiry
of the replay timer starts (Picotee-ERS interface document, section 8). The
testbench measures all three in its directed run without contention
(test=latency+replay_timer), which the bench check of run 036's whole
sign-off run ran on the patched RTL of release 1.3 (the RTL of fb696c4 with
the 1.3 patch) and which the sign-off records as
bench_forward_latency_cycles, bench_replay_latency_cycles and
bench_timeout_replay_cycles. The same test passed on the final netlist in
the run's gate-level check, from every start state, and printed the same
figures. The table gives them against their limits.

=================================  =====  ========  ======================================
Latency                            Limit  Measured  Run
=================================  =====  ========  ======================================
new flit, west pins to east pins   6      3         bench check of the sign-off of run 036
nack to first replayed flit        8      7         bench check of the sign-off of run 036
timer expiry to first replayed     8      6         bench check of the sign-off of run 036
flit
=================================  =====  ========  ======================================

The new-flit bus has three spare cycles and the replay bus one. A station
could still be added to the new-flit bus if its long stages needed one. An
expiry acts as a nack sampled one edge before it (Picotee-ERS interface
document, section 6.3), so its replay takes the same stations as a nack's,
and counted from the expiry edge it is one cycle shorter.

6 Open points
=============

No bus stage misses setup or hold in run 036. The margins that are left are
small in hold at FF: +2.3 ps from the input slots to the header stage, +9.6
ps from the read registers of groups 1 and 2 to their east-end stations, and
+9.1 to +11.1 ps from the write registers of group 1 and of the first
channel of group 2 into their SRAMs, which rest on the typical-only macro
view. The smallest setup is +70.2 ps at SS, from the ack register to the
range result's valid bit.

The sign-off of run 036 passed every check that applies to the block (SIGNOFF
PASS, 29 checks), so release 1.3 is signed off, as run 030 signed off
release 1.2. No pin is over the slew limit
at any corner. The worst at SS is 308.0 ps against 320 ps, at place10178/A.
The clock slew limit at TT is met (32.3 ps against 60 ps).

The stations between the port columns do not all stand where the first bus
plan put them, and the lanes are not straight (section 2.3). The long hops
sit in the header to middle station and middle station to output stages,
which keep +469.4 and +525.6 ps of setup at SS, and in the east-end to output
stage of group 0 (+490.0 ps).

Every figure of a stage that starts or ends at an SRAM or register file rests
on the typical-only macro view and is an estimate. The figures are made by
``make bus-report``, which reads the database named by BUS_DB and the SPEF
named by BUS_SPEF, and only reads them. ``scripts/doc_figures`` runs it on a
build folder and gathers the figures of this document and of the
Picotee-ERS integration notes into one file, with the source of each. On a
release 1.2 build folder it reads the global route and the grid from the 1.1
start in ``build/start_1_1/src/build`` and the ECO's own figures from its
stage logs and reports, and on a release 1.3 build folder the metal stages'
figures from ``build/metal``.
