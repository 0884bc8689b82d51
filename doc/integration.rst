.. ---------------------------------------------------------------
.. integration.rst  Outline, pins, supplies, clocks, resets, scan and views
.. ---------------------------------------------------------------

=============================
Picotee-ERS integration notes
=============================

1 Block
=======

ers_slice is delivered as a hard block with its GDS, LEF abstract, Liberty
view, scan-inserted netlist, parasitics and constraints. The switch places 128
copies in one column, one for each port, between the queue manager to the west
and the port MACs to the east. Every copy is the same block in the same
orientation (R0), so the pin positions, bump sites and clock arrival below hold
for each of them. Coordinates are in um from the block's south-west corner.

Release 1.2 adds a replay timer (section 9) to the routed layout of release
1.1 by a functional ECO, which keeps the outline, the pins, their order, the
supply grid and the place of every 1.1 cell as release 1.1 built them. Its
sign-off holds the placement, the pins, the pin order and the outline frozen
against the 1.1 database, and in run 030, the release run of 1.2, it found no
change to any of them. The ECO has no step that builds a grid. Figures that
the ECO leaves as they were are therefore those of run 025, the sign-off run
of release 1.1. Figures that the ECO can change (timing, clocks, power, drop,
scan chains and the views) are those of run 030, which built e4ad804 from a
fresh clone and passed its sign-off (SIGNOFF PASS).

Release 1.3 changes wires alone on the final database of release 1.2
(section 10.5). Every cell and fill cell keeps its master and place, and
only M2 to M5 and their vias V1 to V4 change. Its sign-off holds the base
layers, pins, pin order, outline and every layer from V5 up frozen against
the 1.2 database, and in run 036, the release run of 1.3, it found no change
to any of them. Figures of timing, clocks, power, drop, scan and the views
below are those of run 036, which built 2f30017 from a fresh clone and
passed its sign-off (SIGNOFF PASS). Where they differ from run 030's, the
text says so.

2 Outline
=========

The outline is a rectangle with its long axis east-west. The core was derived
in the Picotee-ERS specification, section 9.1, from the synthesized cell area
of the frozen RTL, and the flow keeps a margin of 2.16 um on every side. The
outline is frozen at the values in the table, which the floorplan now takes as
fixed numbers. The placement check of run 025 measured the same box (64,174
um2 of die), and the frozen checks of runs 030 and 036 found the outline
unchanged.

==========  ==================  =========
Box         Size (um)           Aspect
==========  ==================  =========
die         356.35 x 180.09     1.98
core        352.03 x 175.77     2.00
==========  ==================  =========

The port pitch P of the column is the block height plus the channel that the
chip keeps between neighbouring slices, so P is at least 180.09 um. That
channel carries the ack\_ nets to the north edge of each slice and the ahb\_
and scan\_ nets to the gate on its south edge. The block uses M1 to M7 for
signals and M8 and M9 for its own supply mesh, so the chip routes nothing over
the block.

3 Pins
======

3.1 Edges
---------

Every interface sits on one edge. The table gives the edges, spans and layers
of the pins as placed by the floorplan of run 025, in die coordinates of the
pin centres. Releases 1.2 and 1.3 keep every pin and its order (runs 030 and
036: 0 changes), and their hand-off abstracts hold the same pins.

===============================================  ============================  ========
Pins                                             Edge and span (um)            Layers
===============================================  ============================  ========
qm\_ (queue manager), 632 pins                   west, y 88.34 to 176.94       M4, M6
mac\_ (port MAC), 578 pins                       east, y 88.34 to 169.36       M4, M6
ack\_, core_rst_n, core_clk, 35 pins             north, x 171.86 to 178.38     M5, M7
ahb\_, scan\_, fab_clk, fab_rst_n, 121 pins      south, x 172.67 to 183.71     M5, M7
===============================================  ============================  ========

The replay-buffer wall fills the south 86.16 um of the west and east edges,
which carry no pins there. The south pins stand in the 12.04 um gate between
slice groups 1 and 2, which spans x 172.15 to 184.19 between the macros.

3.2 Order
---------

The pin order in this section is the block's proposal to the owners of the
queue manager and of the port MAC, who can check the order of their own pins
against the table of their edge. Each bit of the flit bus is one lane that
enters on the west edge and leaves on the east edge at the same height, so it
can run straight across the logic band without a jog. Both edges therefore
use one order: the descriptor or header at the north end, next to the control
pins, and the data below it from bit 511 down to bit 0.

On the west and east edges the pins take positions counted from the south end
of the band. Position p stands at 88.32 + 0.14043 x p um, snapped to the
nearest track of its layer. The step is the band's 88.61 um (from 2.16 um
above the wall to 1 um below the core's top) over the 631 gaps of the west
edge, and the east edge uses the same step from the same foot. Even positions
use M6 and odd positions M4, so a lane has the same height and the same layer
on both edges. The table gives the order from north to south. qm_hoq_count has
two bits for each of the 24 queues.

============  ===========================  ===========================  ================
Position      West edge (queue manager)    East edge (port MAC)         y (um)
============  ===========================  ===========================  ================
631 to 584    qm_hoq_count[47] to [0]                                   176.94 to 170.32
583           qm_deq_valid                                              170.17
582 to 578    qm_deq_queue[4] to [0]                                    170.06 to 169.49
577           qm_flit_valid                mac_flit_valid               169.36
576           qm_flit_ready                mac_flit_ready               169.23
575 to 512    qm_flit_desc[63] to [0]      mac_flit_hdr[63] to [0]      169.07 to 160.21
511 to 0      qm_flit_data[511] to [0]     mac_flit_data[511] to [0]    160.09 to 88.34
============  ===========================  ===========================  ================

The north edge carries the ack\_ word beside the clock and reset of the core,
0.192 um apart, with the layers alternating from M7 at the west end. core_clk
stands 0.21 um east of the middle of the edge (178.17 um). The table gives the
order from west to east.

=========================  ================
North edge                 x (um)
=========================  ================
ack_word[31] to [0]        171.86 to 177.80
ack_valid                  178.00
core_rst_n                 178.19
core_clk                   178.38
=========================  ================

In the south gate the pins stand 0.092 um apart, with the layers alternating
from M5 at the west end. The table gives the order from west to east.

=============================================================================  ================
South gate                                                                     x (um)
=============================================================================  ================
ahb_haddr[11] to [0]                                                           172.67 to 173.65
ahb_htrans[1] and [0], ahb_hsel, ahb_hwrite, ahb_hready, ahb_hsize[2] to [0]   173.77 to 174.42
ahb_hwdata[31] to [0]                                                          174.49 to 177.36
ahb_hreadyout, ahb_hresp                                                       177.42 to 177.55
ahb_hrdata[31] to [0]                                                          177.61 to 180.50
fab_rst_n, fab_clk                                                             180.59 to 180.69
scan_en                                                                        180.73
scan_in[15] to [0]                                                             180.82 to 182.22
scan_out[15] to [0]                                                            182.29 to 183.71
=============================================================================  ================

The neighbours take the exact coordinates from the LEF abstract (section 8).
scripts/lef_check holds the abstract to the edges, layers and order of this
section.

4 Supplies and bumps
====================

4.1 Supply
----------

The block has one supply, VDD, and its ground, VSS, at 0.70 V typical and
0.63 V in the slow corner. It has no level shifters, isolation or switched
domains.

4.2 Bump sites
--------------

The chip feeds the block from C4 bumps directly above it, landing on the
block's M9 straps. The bumps form rows that alternate between VDD and VSS, with
four rows over every slice. Rows lie at y = (2j + 1) x P / 8 for j = 0 to 3,
measured from the block's south edge, so the die's row pitch is P / 4 and every
slice sees the same pattern. Rows 0 and 2 are VDD and rows 1 and 3 are VSS.
Along a row the bumps are 50 um apart. VDD bumps stand at x = 25 + 50k and VSS
bumps at x = 50 + 50k, so the two nets are staggered by half a pitch and each
bump column holds one net. All four rows lie over the block while the channel
between slices is below one seventh of the block height.

The table gives the sites for P equal to the block height of 180.09 um, the
smallest pitch possible. A channel c moves row j north by (2j + 1) x c / 8.

======  ======  ========  ==================================
Row     Net     y (um)    x (um)
======  ======  ========  ==================================
0       VDD     22.51     25, 75, 125, 175, 225, 275, 325
1       VSS     67.53     50, 100, 150, 200, 250, 300, 350
2       VDD     112.56    25, 75, 125, 175, 225, 275, 325
3       VSS     157.58    50, 100, 150, 200, 250, 300, 350
======  ======  ========  ==================================

Rows 0 and 1 lie over the replay-buffer wall, which draws 48 mW of the 60 mW
that the analysis assigns to the macros. Each rail has 14 bumps over the block.

4.3 Top straps
--------------

The bumps land on the block's M8 and M9 mesh, which carries no signal. Each
net has an M9 strap under every bump column of its own and an M8 strap under
every bump row of its own, so every bump lands on a crossing of its net. The
table gives the mesh of run 025, measured on its power-grid database. The ECO
of release 1.2 does not touch the grid, so the mesh is the same.

=====  ==========  ==================  ==================  ====================  ==========
Layer  Width (um)  Nets alternate      Pitch of one net    First VDD strap       VDD, VSS
=====  ==========  ==================  ==================  ====================  ==========
M8     1.96        every P / 60        P / 30, 6.003 um    y = P / 40, 4.502 um  29, 29
M9     1.76        every 25/9 um       50/9 um, 5.556 um   x = 25/9 um           64, 63
=====  ==========  ==================  ==================  ====================  ==========

Every bump column falls within 27 nm of the centre of an M9 strap of its own
net, because the strap pitch is rounded up to 5.556 um on the grid and the
offset grows towards the east edge. The floorplan check fails on any bump site that is
not on an M9 strap of its net, and the static IR analysis of the sign-off
feeds each rail at exactly the 14 sites of section 4.2, one point a bump
(power.sources in the sign-off configuration).

4.4 Power
---------

The power is taken on the workload run of the testbench (test=workload),
which carries one flit per cycle for 12.2 us with core_clk at 1.25 ns and
fab_clk at 2.5 ns. The table gives the power of run 036 at TT as the power
check of its whole sign-off run reads it, with the activity of that run
annotated on every pin (100% of 229,128 pins). The power check rests on the
macros' typical-only views, so every figure in the table is an estimate.

==================================  ================
Part                                mW
==================================  ================
SRAM and register-file macros       132.2 (estimate)
clock network                       8.5 (estimate)
sequential cells                    10.7 (estimate)
combinational cells                 11.2 (estimate)
total                               162.6 (estimate)
==================================  ================

The macro figure is what the kit's typical-only macro views give. The static
IR analysis (section 4.5) uses the 60 mW of macro power that the
specification states instead. The activity comes from a run without cell
delays, so glitch power is left out. Release 1.1 read 162.5 mW in run 025,
so release 1.2 draws about 0.1 mW more, also an estimate. Release 1.3 reads
162.61 mW as release 1.2 did in run 030, 0.004 mW more.

4.5 Static IR drop
------------------

The static drop within the block, from its bump sites to every cell and macro
pin, must stay within 3% of the supply on each rail, which is 21 mV at
0.70 V. This is the block's share only. The drop in the package, bumps and
redistribution up to the bump sites belongs to the chip and adds to it, so the
chip's own budget must leave the block its 3%. The table gives the worst drop
of run 036 from the IR check of its whole sign-off run, which feeds each rail
at its 14 bump sites and uses the macro power of the specification (3 mW for
each 256x128 macro and 1.5 mW for each 128x64 macro), so the figures are
estimates.

======  ========  ========  ==========================================================
Rail    Drop      Voltage   Worst point
======  ========  ========  ==========================================================
VDD     2.01%     14.1 mV   delaybuf_6_core_clk at (75.8, 87.2)
VSS     2.92%     20.5 mV   macro_clock_buffer_815409 at (20.0, 85.9)
======  ========  ========  ==========================================================

Both worst points are clock buffers in the west part of the block. The VDD
one is a delay buffer of the core_clk tree just above the top of the wall,
and the VSS one is the clock buffer of the westmost replay-buffer macro at
the top of the wall. The VSS drop leaves 0.5 mV of the block's share, so the
chip must not count on any margin there. Both figures equal those of runs
025 and 030.

5 Clocks and port timing
========================

5.1 core_clk
------------

core_clk enters at the middle of the north edge. The block's tree balances its
port registers to the mean arrival over all its registers, and every port
budget in the Picotee-ERS specification, section 3.1, is counted from that
mean arrival. The chip must therefore deliver core_clk so that the block's
port registers and the registers of the queue manager and MAC at the other
end of each port path see the same arrival, within the skew that those
budgets leave. The sign-off allows each port register to stand at most 5% of
the period (62.5 ps) from the mean.

The table gives the arrival at the 1,727 core_clk port registers of run 036,
measured by scripts/clock_report.tcl on the final database with its
extraction. Each latency is taken midway between the early and the late
arrival, as the sign-off takes it, and is counted from the core_clk pin.

======  ==============  ============  ============  ============  ============
Corner  Mean of all     Port min      Port max      Port mean     Farthest
        registers (ps)  (ps)          (ps)          (ps)          from mean
======  ==============  ============  ============  ============  ============
SS      387.7           372.4         423.1         391.3         35.4 ps
FF      230.7           217.7         257.3         238.0         26.6 ps
======  ==============  ============  ============  ============  ============

The port registers stand around the mean, up to 35.4 ps from it at SS. The
clocks check of run 036's whole sign-off run reads the same spread, 35.4 ps
at SS, 29.6 ps at TT and 26.6 ps at FF, farthest at
u_ingress.g_slot[0].u_slot.q[446], with none of the 1,727 port registers over
the limit. Its clock slew limit of 60 ps at TT is met on every clock pin, with
a worst slew of 32.3 ps at u_ingress.g_slot[0].u_slot.q[446]. Over every sink
of the tree, macros and clock gates included, the Liberty views give an
insertion delay of 214.1 to 453.9 ps at SS and 142.0 to 292.5 ps at FF.

The ECO keeps the 1.1 tree and hangs its 67 new flops on nine leaf buffers of
its own and five 1.1 leaves. Even so the mean arrival over all registers is
7.9 ps later at SS and 4.5 ps later at FF than in run 025 (379.8 and 226.2
ps), and the port registers moved with it. The cause was not looked into. A
chip that timed its ports against release 1.1 must take the arrival of
release 1.2 from its own views. Release 1.3 keeps the 1.2 tree, and every
figure of this section reads as in run 030.

5.2 fab_clk
-----------

fab_clk enters in the south gate and serves only the fabric side of the AHB
bridge, which stands above the gate. It is asynchronous to core_clk, and the
block holds its own synchronizers, so no phase relation is needed. The ahb\_
budget of 1.25 ns is counted from the mean arrival at the bridge's registers
in the same way, with a limit of 125 ps. In run 036 the 88 fab_clk port
registers arrive between 97.5 and 104.7 ps at SS (mean of all 116 registers
101.9 ps) and between 57.4 and 63.1 ps at FF (mean 60.8 ps), at most 4.4 ps
from the mean.

In scan shift both clock pins carry the tester's 10 ns clock in phase from one
source (section 7). The block has no clock outputs and no generated clocks.

5.3 Port timing
---------------

The Liberty views (section 8) model the block as one cell, with the setup and
hold of each input and the delay of each output counted from the edge at the
block's clock pin. A negative setup means that the data may arrive after that
edge, because the port registers see the clock some 380 ps (SS) or 230 ps
(FF) later. For the same reason the hold figures are large, and the data must
stay stable that long after the edge at the pin. A neighbour whose registers
are clocked at the block's mean arrival launches later than that. The table
gives the largest setup and hold over the bits of each input from
ers_slice_ss.lib and ers_slice_ff.lib of run 036, in ps, the larger of rise
and fall. These views were written from run 036's final database by its own
``make signoff``.

=================  ========  ========  ========  ========  ========
Input              Clock     Setup SS  Hold SS   Setup FF  Hold FF
=================  ========  ========  ========  ========  ========
qm_flit_data       core_clk  32.4      229.3     -51.0     165.4
qm_flit_desc       core_clk  41.4      232.5     -48.2     165.3
qm_hoq_count       core_clk  -163.4    277.4     -110.5    174.7
qm_flit_valid      core_clk  5.1       252.1     -21.7     155.0
mac_flit_ready     core_clk  -13.9     255.1     -22.5     149.4
ack_word           core_clk  -155.4    218.9     -116.3    149.1
ack_valid          core_clk  -132.9    180.9     -109.0    131.2
ahb_hsel           fab_clk   322.6     -24.0     139.7     0.1
ahb_hwdata         fab_clk   74.6      20.3      31.5      22.5
=================  ========  ========  ========  ========  ========

qm_flit_data needs its 32.4 ps of setup at SS on bit 393, behind the delay
cells that the hold repair put on the qm\_ inputs (Picotee-ERS bus plan,
section 4). At SS 28 of the 512 bits need a positive setup, and the median
over all bits is -76.9 ps. The reset pins have setup arcs only (core_rst_n
-281.1 ps at SS), since they are asynchronous. Against run 025 the core_clk
inputs but mac_flit_ready need 3 to 10 ps less setup and about as much more
hold, and the core_clk outputs come 3 to 8 ps later, in line with the later
clock arrival of section 5.1. mac_flit_ready needs 26.6 ps less setup at SS,
and ahb_hreadyout comes 42.2 ps later and ahb_hresp 24.6 ps earlier at SS.
The causes of these three were not looked into. Against run 030 only
ack_valid moved, by 0.1 ps in its setup and hold at SS and its hold at FF.
The cause was not looked into.

The next table gives the clock-to-output delay of the outputs at the 4 fF load
of the specification's port budgets, the larger of rise and fall, over the
bits of each output.

=================  ========  ==================  ==================
Output             Clock     SS (ps)             FF (ps)
=================  ========  ==================  ==================
mac_flit_data      core_clk  474.8 to 541.6      284.9 to 314.9
mac_flit_hdr       core_clk  479.2 to 641.5      287.4 to 370.8
mac_flit_valid     core_clk  601.5               350.5
qm_flit_ready      core_clk  615.1               357.1
qm_deq_valid       core_clk  632.5               370.3
qm_deq_queue       core_clk  561.1 to 653.3      327.2 to 391.7
ahb_hrdata         fab_clk   252.4 to 311.9      135.6 to 166.8
ahb_hreadyout      fab_clk   292.5               152.4
ahb_hresp          fab_clk   260.7               139.5
=================  ========  ==================  ==================

6 Resets
========

Each reset pin is asynchronous and active low, and reaches only a synchronizer
in its own domain. Every flop resets synchronously, so each clock must run
while its reset is low. The rules for the chip follow:

* core_rst_n is held low for at least 4 core_clk cycles;
* fab_rst_n is held low for at least 4 fab_clk cycles;
* the queue manager's logic for the port and the far end of the link are reset
  whenever core_rst_n is, and the queue manager shows a count of zero for every
  queue until it can take grants;
* the fabric starts no transfer to the slave while fab_rst_n is low, nor before
  the second fab_clk edge after the slave samples fab_rst_n high;
* each reset may be applied alone, in any order and at any time.

The table gives what each reset does when it is applied alone. The exact edges
are specified in the Picotee-ERS interface document, section 11.

==========  =============================  ======================================  ======================================
Reset       Domain held                    Ports while in reset                    After the reset
==========  =============================  ======================================  ======================================
core_rst_n  every register but the         qm_deq_valid, qm_flit_ready and         Every register and counter holds its
            fabric side of the AHB bridge  mac_flit_valid are low. Ack words are   reset value, the buffer is empty with
                                           dropped. AHB transfers taken in the     32 credits, and the next flit carries
                                           reset get ERROR and change no           sequence number 0. A flit offered in
                                           register.                               the first cycle is not taken.
fab_rst_n   the fabric side of the AHB     ahb_hreadyout is high, ahb_hresp low    The core runs on with its registers
            bridge                         and ahb_hrdata zero. A transfer taken   and traffic. An access that the reset
                                           in reset gets the two-cycle ERROR at    interrupted is performed once or not
                                           once and is not performed.              at all. The first normal transfer is
                                                                                   taken at the second fab_clk edge after
                                                                                   the edge that samples the pin high.
==========  =============================  ======================================  ======================================

A core reset also turns the replay timer of release 1.2 off, since
REPLAY_TIMEOUT returns to 0 (section 9). During scan shift the reset pins need
no particular value, because every flop resets through its data input.

7 Scan
======

The block has 16 scan chains, each from scan_in[i] to scan_out[i]. The scan
stage stitches them by placement, and after the clock tree they are stitched
again by clock leaf and balanced in length. The ECO of release 1.2 stitches
each of its 67 new flops between two neighbours in the 1.1 chains and keeps
the 16 chains within two flops of each other (run 030: 3,218.0 um of new scan
wire). Release 1.3 keeps them as they are. The table gives the chains of run
036, the same as run 030's, as listed in
build/backend/scan_chains_eco.txt, where each chain's registers stand in
shift order from scan_in to scan_out with the clock of each.

=================================  ======  ================================================  ==============
Chains                             Flops   Registers from scan_in                            Bit at scan_out
=================================  ======  ================================================  ==============
6                                  670     115 fab_clk registers, lockup latch, 555          as shifted in
                                           core_clk registers
0 to 2, 7, 9, 12, 14               670     core_clk registers                                as shifted in
3                                  669     core_clk registers                                inverted
4, 5, 8, 10, 11, 13, 15            668     core_clk registers                                as shifted in
=================================  ======  ================================================  ==============

The 10,705 scan flops load in 670 shift cycles, 6.70 us at 100 MHz. Every scan
flop is an SDFH, whose only output is QN, so each flop passes its bit on
inverted and a chain of odd length inverts the pattern. In release 1.1 (run
025) fifteen chains had 665 flops and inverted, and chains 9 and 12 had 664,
so a tester program of release 1.1 does not fit release 1.2. The second stitch
walks the clock tree leaf by leaf, the fab_clk leaves first, and cuts the
sequence into chains of balanced length, so only one chain crosses between the
clock domains (chain 6 in both releases). Each chain is then joined to the
scan ports nearest its ends. Each synchronizer's first stage is followed in
its chain by its second stage, and no chain ends on a first stage.

The crossing of chain 6 goes through one lockup latch (scan_lockup_6, a
DLLx1), clocked by fab_clk and open while fab_clk is low. It holds the bit
through the high phase of fab_clk, so the core_clk register after it cannot
take a bit launched at the same edge, whatever the skew between the two
trees. Each scan_out is the AND of its chain's last QN with scan_en, so every
scan_out is low while scan_en is low. scan_en drives the SE pin of every scan
flop and the test enable of every clock gate.

In shift both clock pins carry the tester's 10 ns clock and must be driven in
phase from one source. The shift constraints give both clocks the same
waveform and time them together, so they check the lockup latch and the AHB
crossing as synchronous paths. Every port has the 1.25 ns budget of the
specification in shift, scan_en included, so its switch between shift and
capture is timed on every SE pin and clock gate. The scan shift simulation of
run 036 flushed all 16 chains on both the scan-inserted and the final
netlist. In the sign-off of run 036 shift mode meets setup and hold at every
corner. Its worst hold is +2.1 ps at FF, on the path from the write row
register of the first replay-buffer slice
(u_replay_buffer.g_slice[0].write_row_q[0][10]) to addr_in[2] of the SRAM
u_replay_buffer.g_slice[1].g_bank[2], which is also the worst hold in func.
At SS the worst hold is +7.4 ps (scan_in[7] to the SI pin of
u_regs.grants[2][224]), +10.0 ps in run 030. The sign-off counts the input
budgets from the register nearest the mean clock arrival, and the mean moved
by 0.004 ps with the pin loads of the 1.3 change, so it took another
register (u_egress.skid_q[506] in place of
u_replay_buffer.g_slice[0].g_bank[2].u_sram.wdata[42]). The port-input hold
at SS moved with it, in func too (+23.1 ps at qm_hoq_count[25], against
+25.3 ps elsewhere in run 030). The hold at FF, which binds, is unchanged.

8 Hand-off views
================

The views are built from the final routed database by ``make handoff`` into
``build/handoff/``, and ``make signoff`` builds them after its sign-off run,
whose parasitics they copy. None of them is committed. The figures in this
section are those of run 036, whose ``make signoff`` built the views in its
own build folder. Its sign-off passed every check that applies (SIGNOFF PASS,
29 checks). Setup and hold pass in both modes at every corner, and the clock
slew at TT is met (32.3 ps against 60 ps). No pin is over the slew limit, and
the worst slew at SS is 308.0 ps against 320 ps (place10178/A).
The table lists each view, the file that it comes from and its use.

===========  =======================================  ===================================  ==========================================
View         File in build/handoff/                   Built from                           Use
===========  =======================================  ===================================  ==========================================
GDS          ers_slice.gds                            the flow's 6_final.gds (make gds)    merge into the chip's layout
LEF          ers_slice.lef                            6_final.odb by                       chip floorplan, placement and routing
                                                      flow/scripts/abstract.tcl
Liberty      ers_slice_ss.lib, ers_slice_ff.lib       make views, one corner a session     chip timing with the block as one cell,
                                                                                           setup at SS and hold at FF
Netlist      ers_slice.v                              the flow's 6_final.v                 chip netlist, flat timing, simulation
                                                                                           and test patterns
SPEF         ers_slice_ss.spef, ers_slice_ff.spef,    the sign-off run's parasitics, one   flat timing of the chip with the netlist
             ers_slice_tt.spef                        file a corner
SDC          ers_slice.func.sdc,                      6_final.odb with the flow's SDC by   the block's clocks, port budgets and
             ers_slice.shift.sdc                      flow/scripts/handoff_sdc.tcl         exceptions in each mode
===========  =======================================  ===================================  ==========================================

Chip timing reads the Liberty views where the block is a cell. A flat run
reads the netlist, the SPEF of its corner and the SDC of its mode instead. The
Liberty views are written without the port driving cell, since the chip times
its own drivers into the ports. The SDC keeps the driving cell (BUFx4) and the
4 fF load, because the specification's port budgets are stated with them.

8.1 GDS and netlist
-------------------

ers_slice.gds is the file that the sign-off of run 036 checked for DRC and LVS,
both of which pass. The kit has no layout for the SRAM and register-file
macros, so their 24 instances are empty cells in it. ers_slice.v is the final
netlist after scan insertion, the clock tree, routing and the ECO, without
taps, fill and decap. It holds the 16 chains of section 7 and the 375 spare
cells of section 10, four of whose gates release 1.3 uses.

8.2 LEF abstract
----------------

The abstract is CLASS BLOCK at the frozen outline, 356.346 by 180.090 um, with
the 1,366 signal pins on their edges as placed (section 3) and VDD and VSS as
USE POWER and USE GROUND pins on their 64 and 63 M9 straps (section 4). The
chip routes nothing over the block, so M1 to M9 are obstructed over the whole
die. Each pin is cut out of its own layer's obstruction with the spacing that
the layer requires beside a wide shape (0.072 um on M4 to M7, 0.040 um on M9),
so a wire onto the pin keeps its spacing. The openings reach the die edge for
the signal pins, and no other opening is left. The pad layer above M9 is not
obstructed, so the bumps can land on the straps.

The flow's own abstract (6_final.lef from write_abstract_lef in finish.tcl)
is not handed off. It covers each layer whole, the pins included, and adds the
implant layers. The hand-off script keeps its pins and outline and writes the
obstructions anew. ``scripts/lef_check`` reads the abstract back with the ASAP7
technology LEF, in its own parser and in OpenROAD, and holds it to sections 2
to 4. ``make handoff`` runs it, and ``make own-checks`` runs it with the other
own checks. On the abstracts of runs 030 and 036 it printed the same line as
on run 025's:

::

  LEF CHECK PASS: ers_slice, CLASS BLOCK, 356.346 x 180.09 um, 1368 pins on the notes'
  edges, layers and order, 9 routing layers obstructed but for the pin openings

8.3 Parasitics
--------------

The sign-off run extracts the routed database once and writes the result under
the name of each of its corners (SS, FF and TT), since the kit has one set of
extraction rules. The three files therefore hold the same parasitics of 67,058
nets in run 036 (67,054 in run 030 and 66,356 in run 025; release 1.3 adds the
four nets of its gates), which also equal the flow's 6_final.spef
but for the date line. When the database is newer than the last sign-off run,
``make handoff`` runs the parasitics check of the sign-off alone first, which
gives the same extraction.

8.4 Constraints
---------------

Each SDC is written by write_sdc after the flow's SDC of its mode has been
read on the routed database with the parasitics at SS and FF. It is one file
in ps and fF, with no ``source`` command and no procedure of the flow. Its
header lists the clocks, the port delays of each interface with their
reference register, the exceptions, the case analysis, the derates and the
port drive and load.

Port delays count from the register that stands nearest the mean clock
arrival at both corners, named by ``-reference_pin``. A flat chip run keeps
that name under the block's instance path. The sign-off names the register
nearest the mean of each corner on its own, so a chip run with these files
can read a port's slack up to the offset in the table away from the
sign-off's. The table gives these registers for run 036, the same in both
modes and the same as run 030's. Both differ from release 1.1's, so a chip run must take the SDC of
the release it builds with.

=========  ==================================================================  ===============  ===============  ==================
Clock      Reference register                                                  Mean at SS (ps)  Mean at FF (ps)  Off the mean (ps)
=========  ==================================================================  ===============  ===============  ==================
core_clk   u_replay_buffer.g_slice[2].g_bank[0].u_sram.wdata[44]$_DFF_P_/CLK   387.7            230.7            0.49
fab_clk    ahb_hrdata[27]$_SDFF_PN0_/CLK                                       101.9            60.8             0.21
=========  ==================================================================  ===============  ===============  ==================

The SRAM and register-file macros have typical views only, which both
corners read with a derate of 0.90 and 1.10 on the macros' own delays. Every
timing figure of a path through a macro is therefore an estimate, in these
views and in the sign-off of run 036 alike.

9 Replay timer and link partner
===============================

9.1 Registers
-------------

From release 1.2 the block has a replay timer, which replays from the oldest
unacknowledged flit when no in-range ack or nack has come for REPLAY_TIMEOUT
core cycles with flits outstanding and no replay in progress (Picotee-ERS
interface document, section 6.3). An expiry replays as a nack of that flit
would, and its first replayed flit is valid at the east port 6 cycles after
the expiry edge in runs 030 and 036, against a limit of 8. The table gives the
registers that release 1.2 adds or changes. Offsets are in the AHB-Lite
window of the block, and every other register is as in release 1.1.

==========  ==============  ======  ===========  ===============================================
Offset      Name            Access  Reset        Bits
==========  ==============  ======  ===========  ===============================================
0x000       ID              RO      0x4552_0218  [15:8] version, 0x02 from release 1.2
0x024       REPLAY_TIMEOUT  RW      0            [15:0] timeout in core cycles, 0 turns the
                                                 timer off
0x028       TIMEOUTS        RO      0            expiries of the timer, 32 bits, wrapping
==========  ==============  ======  ===========  ===============================================

Software reads the ID version to tell the releases apart. Release 1.1 reads
0x01 there and answers an access to 0x024 or 0x028 with ERROR, as it does for
any unmapped address. REPLAY_TIMEOUT resets to 0 with every core reset, so the
chip's software must write it again after each one, and until then the link
behaves as in release 1.1. A write restarts the count, whatever the value. The
timeout should exceed the longest round trip of the link plus the far end's
longest delay before an ack. A shorter timeout starts replays that an ack in
flight would have made unnecessary. They are correct, but they cost bandwidth.
An expiry counts in TIMEOUTS and not in NACKS, and the entries that it replays
give no round-trip sample.

9.2 Link partner
----------------

The far end of the link must answer every flit that it receives with an ack
or nack word. While the timer is off, it must also repeat its last word when
no flit has reached it for longer than a round trip. With neither the timer
nor the repeat, a lost nack, or a lost last ack with the window full, stops
the link. The word format and range rules are in the Picotee-ERS interface
document, section 5.

10 Spare cells
==============

10.1 Islands
------------

The release 1.2 layout carries 25 islands of spare cells, so that a later
logic change can be made by changing wires alone. The ECO's place stage puts
them down with flow/scripts/eco_spares.tcl after its own new cells, and no
other cell moves. The figures below are those of its spare report in run 030
(build/backend/7_2_spares.rpt). Each island holds 13 spare gates and flops
and two tie cells, 375 cells and 41.92 um2 in all. That is 0.44% of the
9,525.5 um2 of logic cells and 0.18% of the free sites that the layout leaves
outside its blockages once its fill and decaps are removed (19,065.6 um2 in
the logic band and 3,904.0 um2 in the gaps of the wall). Release 1.3 uses
four spare gates of island 12 and leaves the islands where they stand
(section 10.5).

Sixteen islands stand in the logic band on a grid of 8 columns by 2 rows,
44.00 um apart in x and 45.88 um in y. The grid comes from a pitch of about
45 um over the band of 352.03 by 91.77 um, so no point of the band is more
than 44.9 um from an island. A fix that runs out to an island and back then
adds at most 90 um of wire, less than the 120 um that the route stage leaves
unbuffered, and needs no repeater of its own. Nine more islands stand one in
each gap of the replay-buffer wall, that is the eight channels and the south
gate, midway down the part of the gap below the channel mouth, where the
write and read registers, bank muxes and hold buffers sit. The table gives
the centre of each group of islands. Every cell of an island stands within
20 um of its centre, and the spare report lists the box that each island's
cells cover.

=========  ===================  ============================================  ========
Islands    Region               Centre x (um)                                 y (um)
=========  ===================  ============================================  ========
0 to 7     band, south row      24.16 + 44.00 k, k = 0 to 7                   109.10
8 to 15    band, north row      24.16 + 44.00 k, k = 0 to 7                   154.99
16 to 19   channels, groups     23.40, 65.90, 108.39, 150.89                  39.16
           0 and 1
20         south gate           178.16                                        44.16
21 to 24   channels, groups     205.43, 247.93, 290.43, 332.93                39.16
           2 and 3
=========  ===================  ============================================  ========

No spare is placed within 20 um of the range result register (u_ack.word_*,
x 199.78 to 258.09 um and y 104.47 to 165.80 um with the margin), because the
replay timer's logic joins that register and needs the free sites there. The
grid points of islands 4, 5, 12 and 13 fall inside that area, so their cells
stand at its edge. The cells of islands 4 and 12 stand 1.2 to 1.4 um west of
their grid points, those of island 5 about 6 um south and those of island 13
about 12 um north.

10.2 Mix
--------

The mix covers the fixes that a change made in wires alone most often needs:
an inverted or added term, a missing enable, a mux, a retimed bit and a
buffer on a long net. The table gives the cells of one island in run 030,
which every island repeats. The spares use the LVT flavour of the flops,
since a change in wires alone cannot swap an implant.

=======  =========================  =====  ===========  =================================================
Kind     Master                     Count  Area (um2)   Serves
=======  =========================  =====  ===========  =================================================
dff      DFFHQNx1_ASAP7_75t_L       2      0.583        a retimed bit, or a register with an enable
                                                        (with ao22 and inv)
ao22     AO22x1_ASAP7_75t_L         1      0.131        a mux, with one inv for the select
aoi21    AOI21x1_ASAP7_75t_L        1      0.117        a term added to or removed from an AND-OR
oai21    OAI21x1_ASAP7_75t_L        1      0.117        a term added to or removed from an OR-AND
buf      BUFx4f_ASAP7_75t_L         1      0.117        a buffer on a long or heavily loaded net
nand2    NAND2x1_ASAP7_75t_L        2      0.175        a missing enable or an added term
nor2     NOR2x1_ASAP7_75t_L         2      0.175        a missing enable or an added term
inv      INVx2_ASAP7_75t_L          3      0.175        an inverted term, a mux select, the QN of a flop
tielo    TIELOx1_ASAP7_75t_L        1      0.044        the island's low tie (spare_N_tie_lo)
tiehi    TIEHIx1_ASAP7_75t_L        1      0.044        the island's high tie (spare_N_tie_hi)
total                               15     1.677
=======  =========================  =====  ===========  =================================================

The three inverters serve a mux select, the QN output of a flop and an
inverted term in the same island. Two flops allow a two-bit retiming or a flop
and its enable in one island, and a larger change takes cells from the
neighbouring islands, which stand at most about 45 um away.

10.3 Names and ties
-------------------

Every spare is named spare_N_KIND_M, where N is the island (section 10.1),
KIND the kind from the table above and M counts from 0 within the island,
for example spare_12_nand2_1. The tie nets are spare_N_tie_lo and
spare_N_tie_hi. Every input of a spare is tied to one of the two nets of its
own island, and every output is left open. The flops have D and CLK tied low.

The tie level of each input lets a gate act as a smaller gate of the inputs
that a fix moves, while its other inputs stay on their ties. The table gives
the inputs that are tied high. Every other input is tied low.

=========  ===============  =========================================================
Master     Tied high        Use with the other inputs left tied
=========  ===============  =========================================================
NAND2x1    A, B             an inverter of the moved input
NOR2x1     none             an inverter of the moved input
AOI21x1    A1, A2           a NAND2 of A1 and A2, or a NOR2 of A1 and B
OAI21x1    B                a NOR2 of A1 and A2, or a NAND2 of A1 and B
AO22x1     A2, B2           an AND2 of A1 and A2, an OR2 of A1 and B1, or a mux of all four
=========  ===============  =========================================================

The gates and tie cells are set dont_touch, so that no repair step resizes,
buffers or removes them. The flops are not, because the clock-tree builder
stops on a dont_touch flop (ODB-0370). The flops are DFFHQN, not scan flops,
so they are in no scan chain and the scan check does not count them. The low
tie of an island has 17 loads and the high tie 9, under the route stage's
fanout limit of 24.

10.4 Using a spare
------------------

A change in wires alone keeps every cell, with its fill and taps, as the
released layout has them. Only the routing layers and their vias change, and
M8 and M9 carry the supply mesh only. The pins, the abstract and the bump
sites therefore stay as they are, and the chip needs new views only for timing
(Liberty, netlist, SPEF and SDC) and a new GDS. Release 1.3 is built this way
on the final database of release 1.2, and a later change follows the same
steps:

1. The change is written as a change file in the form of
   flow/eco/idle_nack.tcl, which make reads as METAL_CHANGE. Its list
   ``metal_gates`` gives each gate a name, a spare kind and the source of each
   input it uses: a net by name, the net on a pin of the start, or the output
   of an earlier gate. Inputs that it leaves out stay on their ties, with the
   levels of section 10.3. ``metal_moves`` names the input pins of start cells
   that move to a gate's output, and ``metal_expect`` names pairs of pins or
   nets that must share a net in the start, so that a start other than the
   one the change was written for stops the stage. A flop's CLK is given as
   the nearest leaf net of the core_clk tree. It adds a sink to that leaf, so
   the clock arrival at the leaf's other sinks is checked again, and the flop
   stays out of the scan chains.
2. make (FLOW=metal, the default) first builds the start, release 1.2's final
   database, with FLOW=eco. The connect stage (8_1,
   flow/scripts/metal_connect.tcl, ``make metal-connect``) then writes a
   snapshot of every cell with its master, place, orientation and signal nets,
   and takes the nearest island that holds every kind the change needs,
   measured from the drivers of the named nets and the cells of the moved
   pins. There it takes the lowest-numbered free spare of each kind, clears
   dont_touch around each pin move (odb refuses to change a dont_touch
   connection) and sets it again. Each gate's output gets a net of its own,
   named r13\_ and the gate. The stage writes build/metal/8_1_connect.rpt and
   the list of nets to route again, which holds every net that gained or lost
   a pin, the island's ties included.
3. The route stage (8_2, flow/scripts/metal_route.tcl, ``make metal-route``)
   routes the listed nets with every other wire held, as the release 1.2 ECO's
   route stage does (``route_held`` in flow/scripts/held_route.tcl). The
   global route runs on M2 to M4, with the held nets marked special and their
   shapes as obstructions. The detailed route runs with the held nets regular
   and without guides, so that every rule between wires holds against them. It
   keeps the whole layer range, since it stops on a held net with wires
   outside its own (DRT-0415), and can climb a layer for pin access. The clock
   tree's non-default rules are set aside while it runs. The stock incremental
   route is not used, since its detailed route reroutes every net (run 028),
   and held special copies are not used, since the router applies no corner
   spacing or end-of-line rule against them (run 028, 545 violations at
   sign-off). The stage stops if the router moved a held net (FLW-0188) or on
   an antenna violation (FLW-0189), and writes build/metal/8_2_route.rpt with
   the drawn wire and the layers of each routed net before and after.
4. Finish, GDS and the Liberty views run on the routed database in
   build/metal. No repair and no threshold swap run, since either would
   change a cell.
5. The sign-off of the change runs in full, since the rerouted nets also
   change the parasitics of their neighbours. Its [frozen] table names the
   released final database as start, keeps base_layers, pins, pin_order and
   outline, and lists under layers every mask that the change must leave as it
   was, V5 to M9 and the pad layer for a change routed as above. base_layers
   holds every cell and fill cell in its place, which a change in metal alone
   requires, and the layer list is the check that the detailed router climbed
   no higher than M5. Goals bound cells_added, cells_removed, cells_moved and
   cells_resized at 0 and record nets_rerouted.

The connect and route stages check the database that they write, and stop
with the codes in the table. FLW-0186 belongs to the connect stage alone.

=========  ================================================================
Code       Stops when
=========  ================================================================
FLW-0181   a start cell is added, removed, moved, turned or given another
           master
FLW-0182   a fill or tap cell changed
FLW-0183   a pin of a cell that is not a spare changed its net, other than
           the input pins that the change moves
FLW-0184   a used spare has an input on a tie or on no net, or the number of
           used spares differs from the change's gates
FLW-0185   an unused spare has an input that is not on a tie of its own
           island
FLW-0186   the change names a cell, pin or net that the start lacks, a pair
           of metal_expect is on two nets, or no island holds the kinds that
           the change needs
=========  ================================================================

FLW-0181 to FLW-0186 are each seen to stop on a bad input of
tests/cases/metal\_\*, which CI runs. The case for FLW-0186 runs the 1.3
change on the full flow's placed database, which lacks the cells it names.

10.5 Release 1.3
----------------

Release 1.3 gates the range result's valid bit off for a nack while nothing
is outstanding (S = A), so that such a nack starts no replay, takes no
round-trip sample and is not counted in NACKS (Picotee-ERS interface
document, section 5.2, for the nack of S). In release 1.2 the bit takes the
OR of the range term and the timer's expiry in the patch cell eco_patch_518.
Release 1.3 puts the four gates below ahead of its range input, so that the
term becomes range AND (NOT nack OR NOT idle). The 1.2 patch compares S and A
in two halves, so idle is the NOR of its two inequality nets. The figures of
release 1.3 are those of run 036, its release run, whose connect and route
databases equal those of run 032, a trial of the change on run 030's final
database (sha256).

The table gives the spares that release 1.3 uses, all of island 12, which
the connect stage took as the nearest island (33.2 um from the logic that
the change joins). The cells keep their places and masters.

=========  ================  =====  ==================================  ==========  ===============================
Gate       Spare             Kind   Inputs                              Output      Computes
=========  ================  =====  ==================================  ==========  ===============================
idle       spare_12_nor2_0   nor2   A eco_net_438, B eco_net_448        r13_idle    S = A
busy       spare_12_inv_0    inv    A r13_idle                          r13_busy    NOT idle
keep_n     spare_12_oai21_0  oai21  A1 _00023_ (QN of u_ack.nack_q),    r13_keep_n  NOT ((NOT nack OR busy) AND
                                    A2 r13_busy, B _40533_ (range)                  range)
keep       spare_12_inv_1    inv    A r13_keep_n                        r13_keep    the gated range term, moved
                                                                                    onto eco_patch_518/A
=========  ================  =====  ==================================  ==========  ===============================

Every input of the four gates moved off a tie onto logic, and eco_patch_518/A
moved from _40533_ to r13_keep. The low tie of island 12 keeps 11 loads and
its high tie 8. The route stage of run 036 routed the 10 nets that gained or
lost a pin (the four new nets, the four logic nets that the gates join and the
two ties of island 12), with the other 67,048 nets held. Its detailed route
went from 37 violations to 0 in two iterations, in 22 min 10 s at 8 threads
with a peak of 38.2 GB, so even a change of a few nets needs a machine of that
size. No held net moved, and no held wire was written again. The change added
154.6 um of drawn wire, measured on the connect and route databases, on M2 to
M5 and the vias V1 to V4, so those eight masks are the ones that a change in
wires alone needs. The detailed router took three nets up to M5.

The sign-off of run 036 passed every check that applies (SIGNOFF PASS, 29
checks), and the antenna check had nothing to judge because the kit has no
antenna rules. The frozen check found no change to the base layers, pins,
pin order, outline or any layer from V5 up, the goals counted no cell added,
removed, moved or resized and 10 nets rerouted, and the equivalence and RTL
checks held the final netlist to release 1.3's synthesized and patched RTL.
Run 032's sign-off of the trial, of every group but function, had found the
same.

The table gives the spares that release 1.3 leaves, 321 gates and flops and
the 50 tie cells. Island 12 keeps every cell that the change did not use, and
the other 24 islands are as section 10.2 gives them.

=======  =========  ==========  =============
Kind     Left       Islands     In island 12
=======  =========  ==========  =============
dff      50         25          2
ao22     25         25          1
aoi21    25         25          1
oai21    24         24          0
buf      25         25          1
nand2    50         25          2
nor2     49         25          1
inv      73         25          1
total    321        25          9
=======  =========  ==========  =============

Island 12 has no OAI21 left, so the connect stage passes over it for a change
that needs one and takes the nearest island that holds every kind.
