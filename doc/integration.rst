.. ---------------------------------------------------------------
.. integration.rst  Outline, pins, supplies, clocks and resets for the chip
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

2 Outline
=========

The outline is a rectangle with its long axis east-west. The core was derived
in the Picotee-ERS specification, section 9.1, from the synthesized cell area
of the frozen RTL, and the flow keeps a margin of 2.16 um on every side. The
outline is frozen at the values in the table, which the floorplan now takes as
fixed numbers (64,175 um2 of die).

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
as placed by the floorplan of run 003, in die coordinates.

===============================================  ============================  ========
Pins                                             Edge and span (um)            Layers
===============================================  ============================  ========
qm\_ (queue manager), 632 pins                   west, y 88.34 to 176.65       M4, M6
mac\_ (port MAC), 578 pins                       east, y 88.34 to 176.65       M4, M6
ack\_, core_rst_n, core_clk, 35 pins             north, x 171.86 to 178.38     M5, M7
ahb\_, scan\_, fab_clk, fab_rst_n, 121 pins      south, x 172.67 to 183.71     M5, M7
===============================================  ============================  ========

The replay-buffer wall fills the south 86.16 um of the west and east edges,
which carry no pins there. The south pins stand in the 12.04 um gate between
slice groups 1 and 2, which spans x 172.13 to 184.19 between the macros.

3.2 Order
---------

On the west and east edges position 0 is the southernmost pin. The pins of
each edge are spread evenly over the span above, and each is snapped to the
nearest track of its layer. Even positions use M6 and odd positions M4. The
table gives the order, with NQ the number of queues (24).

===========================  ==============================  ==========================
Position                     West edge                       East edge
===========================  ==============================  ==========================
0 to 511                     qm_flit_data[0] to [511]        mac_flit_data[0] to [511]
512 to 575                   qm_flit_desc[0] to [63]         mac_flit_hdr[0] to [63]
576                          qm_flit_ready                   mac_flit_ready
577                          qm_flit_valid                   mac_flit_valid
578 to 582                   qm_deq_queue[0] to [4]
583                          qm_deq_valid
584 to 583 + 2 x NQ          qm_hoq_count[0] to [2NQ-1]
===========================  ==============================  ==========================

Bit 511 of the data therefore lies at the north end of the data lanes and bit 0
at the south end, with the descriptor or header above them. The west edge has
632 pins at a pitch of 0.140 um and the east edge 578 at 0.153 um, so a data
lane does not leave at the height where it enters. The table gives some
heights from the placed pins.

================  ==========  ==========
Pin               West (um)   East (um)
================  ==========  ==========
flit_data[0]      88.34       88.34
flit_data[511]    159.85      166.57
desc or hdr[63]   168.83      176.36
topmost pin       176.65      176.65
================  ==========  ==========

The neighbours take the exact coordinates from the LEF abstract.

On the north edge the pins run from west to east as ack_word[31] down to
ack_word[0], then ack_valid, core_rst_n and core_clk, 0.192 um apart. core_clk
stands at the middle of the edge, and the layers alternate from M7 at the west
end.

In the south gate the pins run from west to east in the order below, 0.092 um
apart, with the layers alternating from M5 at the west end.

* ahb_haddr[11] to [0], ahb_htrans[1] and [0], ahb_hsel, ahb_hwrite,
  ahb_hready, ahb_hsize[2] to [0]
* ahb_hwdata[31] to [0]
* ahb_hreadyout, ahb_hresp, ahb_hrdata[31] to [0]
* fab_rst_n, fab_clk
* scan_en, scan_in[15] to [0], scan_out[15] to [0]

4 Supplies and bumps
====================

The block has one supply, VDD, and its ground, VSS, at 0.70 V typical and
0.63 V in the slow corner. It has no level shifters, isolation or switched
domains.

The chip feeds the block from C4 bumps directly above it, landing on the
block's M9 straps. The bumps form rows that alternate between VDD and VSS, with
four rows over every slice. Rows lie at y = (2j + 1) x P / 8 for j = 0 to 3,
measured from the block's south edge, so the die's row pitch is P / 4 and every
slice sees the same pattern. Rows 0 and 2 are VDD and rows 1 and 3 are VSS.
Along a row the bumps are 50 um apart. VDD bumps stand at x = 25 + 50k and VSS
bumps at x = 50 + 50k, so the two nets are staggered by half a pitch and each
bump column holds one net. All four rows lie over the block while the channel
between slices is below one seventh of the block height. The flow must place a
VDD strap on M9 under every VDD bump column and a VSS strap under every VSS
bump column. The static IR analysis feeds each rail at exactly these sites.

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

The M9 straps are 1.6 um wide and alternate between VDD and VSS every 25/7 um,
starting with VDD at x = 25/7 um, so each net has a strap every 50/7 um and
every bump column falls on the centre of a strap of its own net (within 6 nm,
the grid's rounding). The M8 straps are 1.6 um wide and alternate every P / 28,
starting with VDD at y = P / 8 - P / 14, so a strap of each row's net runs
under every bump row. The floorplan check fails on any bump site that is not on
an M9 strap of its net, and the static IR analysis of the sign-off feeds each
rail at exactly the 14 sites of the table, one point a bump (power.sources in
the sign-off configuration).

The static drop within the block, from its bump sites to every cell and macro
pin, stays within 3% of the supply on each rail, which is 21 mV at 0.70 V.
This is the block's share only. The drop in the package, bumps and
redistribution up to the bump sites belongs to the chip and adds to it, so the
chip's own budget must leave the block its 3%.

5 Clocks
========

core_clk enters at the middle of the north edge. The block's tree balances its
port registers to their mean arrival, and every port budget in the Picotee-ERS
specification, section 3.1, is counted from that mean arrival. The chip must
therefore deliver core_clk so that the block's port registers and the
registers of the queue manager and MAC at the other end of each port path see
the same arrival, within the skew that those budgets leave. On the clock tree
built on the placement of run 003 with commit d7796cd, the port registers
arrive within 24.5 ps (SS) and 27.1 ps (FF) of the mean over all registers. The block's insertion delay from
the pin to its port registers is given in the Liberty view. It has not been
recorded for the 24-queue tree yet.

fab_clk enters in the south gate and serves only the fabric side of the AHB
bridge, which stands above the gate. It is asynchronous to core_clk, and the
block holds its own synchronizers, so no phase relation is needed. The ahb\_
budget of 1.25 ns is counted from the mean arrival at the bridge's port
registers in the same way.

In scan shift both clock pins carry the tester's 10 ns clock, and they must be
driven in phase from one source. Scan chain 0 passes from the fab_clk
registers to core_clk registers through a lockup latch, and the shift
constraints time that step and the AHB crossing with both clocks in phase. The
block has no clock outputs and no generated clocks.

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

The behaviour of each domain during and after its reset is specified in the
Picotee-ERS interface document, section 11. During scan shift the reset pins
need no particular value, because every flop resets through its data input.

7 Link partner
==============

The block has no retransmission timer. The far end of the link must answer
every flit that it receives with an ack or nack word, and must repeat its last
word when no flit has reached it for longer than a round trip. Without the
repeat, a lost nack, or a lost last ack with the window full, stops the link.
The word format and range rules are in the Picotee-ERS interface document,
section 5.
