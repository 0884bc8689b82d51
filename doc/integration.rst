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

Release 1.4 is laid out by the full flow (synthesis, floorplan, power grid,
placement, scan, clock tree, routing and threshold swaps) from its own RTL,
which holds the replay timer of release 1.2 (section 9) and the nack rule of
release 1.3. The outline, the pins and their order are fixed values of the
floorplan, so they are those of every earlier release, and a chip that
placed an earlier release needs no change to its floorplan. Every cell,
wire, timing figure and view is new, so the chip must take every view of
release 1.4 (section 8). The figures below are those of run 037, the
release run of 1.4, read from its stage logs, its final database and
abstract, its Liberty views, its sign-off run and its hand-off views.

2 Outline
=========

The outline is a rectangle with its long axis east-west. The core was derived
in the Picotee-ERS specification, section 9.1, from the synthesized cell area
of the frozen RTL, and the flow keeps a margin of 2.16 um on every side. The
outline is frozen at the values in the table, which the floorplan now takes as
fixed numbers. The final database and abstract of run 037 have the same box
(356.346 by 180.090 um, 64,174 um2 of die).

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
of the pins in the final abstract of run 037 (6_final.lef), in die
coordinates of the pin centres. Every pin stands where it stood in the
earlier releases, in the same order.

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

Rows 0 and 1 lie over the replay-buffer wall, whose 16 macros draw 84.7 mW
of the 132.2 mW that the analysis of run 037 assigns to the macros
(section 4.4). Each rail has 14 bumps over the block.

4.3 Top straps
--------------

The bumps land on the block's M8 and M9 mesh, which carries no signal. Each
net has an M9 strap under every bump column of its own and an M8 strap under
every bump row of its own, so every bump lands on a crossing of its net. The
table gives the mesh of run 037, measured on its power-grid database.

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
fab_clk at 2.5 ns. The table gives the power of run 037 at TT as the power
check of its sign-off reads it, with the activity of that run annotated on
every pin (100% of 224,922 pins). The power check rests on the macros'
typical-only views, so every figure in the table is an estimate.

==================================  ================
Part                                mW
==================================  ================
SRAM and register-file macros       132.2 (estimate)
clock network                       8.6 (estimate)
sequential cells                    10.7 (estimate)
combinational cells                 11.0 (estimate)
total                               162.4 (estimate)
==================================  ================

The macro figure is the 72.2 mW that the kit's typical-only macro views give,
plus the macro power that the specification states for the analysis (3 mW
for each 256x128 macro and 1.5 mW for each 128x64 macro, 60 mW in all),
which the sign-off adds to each macro. The activity comes from a run without
cell delays, so glitch power is left out.

4.5 Static IR drop
------------------

The static drop within the block, from its bump sites to every cell and macro
pin, must stay within 3% of the supply on each rail, which is 21 mV at
0.70 V. This is the block's share only. The drop in the package, bumps and
redistribution up to the bump sites belongs to the chip and adds to it, so the
chip's own budget must leave the block its 3%. The table gives the worst drop
of run 037 from the IR check of its sign-off, which feeds each rail at its 14
bump sites and takes the power of every instance from the power check
(section 4.4), 162.4 mW in all. The macro power in it rests on the
typical-only views, so the figures are estimates.

======  ========  ========  ==========================================================
Rail    Drop      Voltage   Worst point
======  ========  ========  ==========================================================
VDD     1.92%     13.4 mV   macro_clock_buffer_015618 at (43.8, 118.5)
VSS     2.91%     20.4 mV   macro_clock_buffer_815626 at (20.0, 85.9)
======  ========  ========  ==========================================================

Both worst points are macro clock buffers in the west part of the block. The
VDD one drives the clock of the westmost metadata register file and stands
just east of its north end, and the VSS one drives the clock of the westmost
replay-buffer macro at the top of the wall. The VSS drop leaves 0.6 mV of the
block's share, so the chip must not count on any margin there.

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

The table gives the arrival at the 1,727 core_clk port registers of run 037,
measured by scripts/clock_report.tcl on the final database with its
extraction. Each latency is taken midway between the early and the late
arrival, as the sign-off takes it, and is counted from the core_clk pin.

======  ==============  ============  ============  ============  ============
Corner  Mean of all     Port min      Port max      Port mean     Farthest
        registers (ps)  (ps)          (ps)          (ps)          from mean
======  ==============  ============  ============  ============  ============
SS      407.7           388.8         436.7         398.5         29.0 ps
FF      241.7           225.6         261.7         242.7         20.0 ps
======  ==============  ============  ============  ============  ============

The port registers stand around the mean, up to 29.0 ps from it at SS. The
clocks check of run 037's sign-off reads the same spread, 29.0 ps at SS,
23.3 ps at TT and 20.0 ps at FF, farthest at mac_flit_data[148], with none of
the 1,727 port registers over the limit. Its clock slew limit of 60 ps at TT
is met on every clock pin, with a worst slew of 31.6 ps at
u_ingress.g_slot[0].u_slot.q[42]. Over every sink of the tree, macros and
clock gates included, the Liberty views of run 037 give an insertion delay of
222.1 to 500.7 ps at SS and 139.9 to 332.0 ps at FF.

The clock tree of release 1.4 is built anew, so a chip that timed its ports
against an earlier release must take the arrival from the views of release
1.4.

5.2 fab_clk
-----------

fab_clk enters in the south gate and serves only the fabric side of the AHB
bridge, which stands above the gate. It is asynchronous to core_clk, and the
block holds its own synchronizers, so no phase relation is needed. The ahb\_
budget of 1.25 ns is counted from the mean arrival at the bridge's registers
in the same way, with a limit of 125 ps. In run 037 the 88 fab_clk port
registers arrive between 81.1 and 88.2 ps at SS (mean of all 116 registers
85.1 ps) and between 46.5 and 53.8 ps at FF (mean 50.4 ps), at most 4.0 ps
from the mean, as scripts/clock_report.tcl and the clocks check of the
sign-off both read it.

In scan shift both clock pins carry the tester's 10 ns clock in phase from one
source (section 7). The block has no clock outputs and no generated clocks.

5.3 Port timing
---------------

The Liberty views (section 8) model the block as one cell, with the setup and
hold of each input and the delay of each output counted from the edge at the
block's clock pin. A negative setup means that the data may arrive after that
edge, because the port registers see the clock several hundred ps later
(section 5.1). For the same reason the hold figures are large, and the data must
stay stable that long after the edge at the pin. A neighbour whose registers
are clocked at the block's mean arrival launches later than that. The table
gives the largest setup and hold over the bits of each input from
ers_slice_ss.lib and ers_slice_ff.lib of run 037, in ps, the larger of rise
and fall. These views were written from run 037's final database by its own
``make signoff``.

=================  ========  ========  ========  ========  ========
Input              Clock     Setup SS  Hold SS   Setup FF  Hold FF
=================  ========  ========  ========  ========  ========
qm_flit_data       core_clk  20.2      258.2     -59.6     184.1
qm_flit_desc       core_clk  -72.6     256.8     -100.2    181.9
qm_hoq_count       core_clk  -79.2     295.4     -84.6     181.3
qm_flit_valid      core_clk  12.7      239.6     -15.1     147.3
mac_flit_ready     core_clk  26.7      254.1     11.8      154.2
ack_word           core_clk  -164.0    243.4     -122.8    161.0
ack_valid          core_clk  -236.5    278.3     -153.1    177.6
ahb_hsel           fab_clk   282.4     -41.9     125.9     -10.1
ahb_hwdata         fab_clk   80.8      8.8       33.1      17.0
=================  ========  ========  ========  ========  ========

qm_flit_data needs its 20.2 ps of setup at SS on bit 45, behind the delay
cells that the hold repair put on the qm\_ inputs (Picotee-ERS bus plan,
section 4). At SS 2 of the 512 bits need a positive setup, and the median
over all bits is -182.1 ps. The reset pins have setup arcs only (core_rst_n
-308.4 ps at SS), since they are asynchronous.

The next table gives the clock-to-output delay of the outputs at the 4 fF load
of the specification's port budgets, the larger of rise and fall, over the
bits of each output.

=================  ========  ==================  ==================
Output             Clock     SS (ps)             FF (ps)
=================  ========  ==================  ==================
mac_flit_data      core_clk  489.3 to 581.1      290.7 to 338.5
mac_flit_hdr       core_clk  490.9 to 677.3      292.1 to 404.2
mac_flit_valid     core_clk  639.5               376.4
qm_flit_ready      core_clk  614.6               354.2
qm_deq_valid       core_clk  661.6               384.7
qm_deq_queue       core_clk  588.7 to 650.4      346.8 to 378.4
ahb_hrdata         fab_clk   233.6 to 275.2      127.5 to 148.2
ahb_hreadyout      fab_clk   257.5               132.6
ahb_hresp          fab_clk   240.8               126.4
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

A core reset also turns the replay timer off, since
REPLAY_TIMEOUT returns to 0 (section 9). During scan shift the reset pins need
no particular value, because every flop resets through its data input.

7 Scan
======

The block has 16 scan chains, each from scan_in[i] to scan_out[i]. The scan
stage stitches them by placement, and after the clock tree they are stitched
again by clock leaf and balanced in length. The table gives the chains of run
037 as listed in build/backend/scan_chains_cts.txt, where each chain's
registers stand in shift order from scan_in to scan_out with the clock of
each.

=================================  ======  ================================================  ==============
Chains                             Flops   Registers from scan_in                            Bit at scan_out
=================================  ======  ================================================  ==============
0                                  670     core_clk registers                                as shifted in
1                                  669     115 fab_clk registers, lockup latch, 554          inverted
                                           core_clk registers
2 to 15                            669     core_clk registers                                inverted
=================================  ======  ================================================  ==============

The 10,705 scan flops load in 670 shift cycles, 6.70 us at 100 MHz. Every scan
flop is an SDFH, whose only output is QN, so each flop passes its bit on
inverted and a chain of odd length inverts the pattern. The chain lengths
differ from those of every earlier release, so a tester program must be
generated from the netlist of release 1.4. The second stitch walks the clock
tree leaf by leaf, the fab_clk leaves first, and cuts the sequence into
chains of balanced length, so only one chain crosses between the clock
domains (chain 1). Each chain is then joined to the scan ports nearest its
ends. Each synchronizer's first stage is followed in its chain by its second
stage, and no chain ends on a first stage.

The crossing of chain 1 goes through one lockup latch (scan_lockup_1, a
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
capture is timed on every SE pin and clock gate.

8 Hand-off views
================

The views are built from the final routed database by ``make handoff`` into
``build/handoff/``, and ``make signoff`` builds them after its sign-off run,
whose parasitics they copy. None of them is committed. The figures in this
section are those of run 037, whose ``make signoff`` built the views in its
own build folder. Its sign-off passed every check that applies (SIGNOFF PASS,
28 checks, with frozen, antenna, rebuilt, levels, faults and record not
applicable). Setup and hold pass in both modes at every corner, and the clock
slew at TT is met (31.6 ps against 60 ps). No pin is over the slew limit, and
the worst slew at SS is 301.1 ps against 320 ps (_78549_/A).

The own checks of ``make own-checks`` pass 8 of 8 on run 037's build: the
scan shift simulation of the scan stage's netlist and of the final netlist,
which is the netlist handed off (all 16 chains flushed in each), the
four-state simulation after reset of the final netlist, the utilization at
the floorplan (52.03%) and at the end (55.62%), the SLVT share (7.5%
against 35%), the clock report (section 5.1) and the LEF check (section
8.2).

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

ers_slice.gds is the file that the sign-off of run 037 checked for DRC and
LVS, both of which pass. The DRC deck ran on 137 of the die's 684 windows,
and the 108,202 markers in the 16 rules that stock blocks also break are not
judged. The kit has no LVS deck, so the LVS check traced the metal and vias
of the GDS to the cells' pins and extracted no device. The kit has no layout
for the SRAM and register-file macros, so their 24 instances are empty cells
in the GDS. ers_slice.v, the netlist that the sign-off of run 037 checked, is
the final netlist after scan insertion, the clock tree, routing and the
threshold swaps, without taps, fill and decap. It holds the 16 chains of
section 7 and no spare cells (section 10).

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
own checks. On the abstract of run 037 both runs printed this line:

::

  LEF CHECK PASS: ers_slice, CLASS BLOCK, 356.346 x 180.09 um, 1368 pins on the notes'
  edges, layers and order, 9 routing layers obstructed but for the pin openings

8.3 Parasitics
--------------

The sign-off run extracts the routed database once and writes the result under
the name of each of its corners (SS, FF and TT), since the kit has one set of
extraction rules. In run 037 the three files are identical and hold the
parasitics of 65,930 nets, and they equal the flow's 6_final.spef but for the
date line. When the database is newer than the last sign-off run,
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
sign-off's. The table gives these registers for run 037, which are the same
in both modes. The clock tree of release 1.4 is built anew, so a chip run
must take these files and not those of an earlier release.

=========  ==================================================================  ===============  ===============  ==================
Clock      Reference register                                                  Mean at SS (ps)  Mean at FF (ps)  Off the mean (ps)
=========  ==================================================================  ===============  ===============  ==================
core_clk   u_pick.g_queue[13].u_queue.bucket_q[19]$_SDFF_PP0_/CLK              407.7            241.7            0.12
fab_clk    ahb_hrdata[0]$_SDFF_PN0_/CLK                                        85.1             50.4             0.07
=========  ==================================================================  ===============  ===============  ==================

The SRAM and register-file macros have typical views only, which both
corners read with a derate of 0.90 and 1.10 on the macros' own delays. Every
timing figure of a path through a macro is therefore an estimate, in these
views and in the sign-off of run 037 alike.

9 Replay timer and link partner
===============================

9.1 Registers
-------------

From release 1.2 the block has a replay timer, which replays from the oldest
unacknowledged flit when no in-range ack or nack has come for REPLAY_TIMEOUT
core cycles with flits outstanding and no replay in progress (Picotee-ERS
interface document, section 6.3). An expiry replays as a nack of that flit
would, and its first replayed flit is valid at the east port 6 cycles after
the expiry edge, against a limit of 8. The bench check of run 037's sign-off
measured this on the RTL of release 1.4 (Picotee-ERS bus plan, section 5).
The table gives the registers that release 1.2 adds or changes. Offsets are
in the AHB-Lite window of the block, and every other register is as in
release 1.1.

==========  ==============  ======  ===========  ===============================================
Offset      Name            Access  Reset        Bits
==========  ==============  ======  ===========  ===============================================
0x000       ID              RO      0x4552_0218  [15:8] version, 0x02 from release 1.2
0x024       REPLAY_TIMEOUT  RW      0            [15:0] timeout in core cycles, 0 turns the
                                                 timer off
0x028       TIMEOUTS        RO      0            expiries of the timer, 32 bits, wrapping
==========  ==============  ======  ===========  ===============================================

Software reads the ID version to tell the releases apart. Releases 1.2 to
1.4 read 0x02, so the version does not separate them. Release 1.1 reads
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

Release 1.4 has no spare cells. Its layout is built by the full flow from the
RTL, and the spare islands of releases 1.2 and 1.3 were placed by the ECO of
release 1.2, which is no longer part of the build. The final netlist of run
037 holds no cell named spare\_.

A change made in wires alone can only reconnect cells that the layout
already holds. On release 1.4 any logic change that needs a gate or a flop
must therefore place new cells, which changes the base layers and the fill.
Such a change needs a full mask set, a new GDS and every hand-off view, and
its sign-off must cover the whole layout again.
