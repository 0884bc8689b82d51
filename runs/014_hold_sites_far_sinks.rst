.. ---------------------------------------------------------------
.. 014_hold_sites_far_sinks.rst  Hold sites, far clock sinks, station margins
.. ---------------------------------------------------------------

Hold sites, far clock sinks and station hold margins
====================================================

Run 013 missed in three classes, each with a cause in its report: setup
-223.6 ps at SS on qm\_ inputs whose delay cells stood far from the full
input-slot column, hold -22.7 ps at FF from the input slots to the header
stage, and 139.6 ps of clock slew at TT at the far end of one middle-station
leaf. This run is a trial of one fix for each, on the RTL of e0bbf09 with the
frozen outline, through global route only (``GR_ONLY=1``), from run 013's
power-grid database with ``THREADS=4`` for placement and 8 for the back end.

Causes read in run 013
----------------------

* The port paths' delay cells. The input-slot column took every site from
  x 2.7 to 10.7 um in the rows of the busy lanes, so the legalizer put the
  hold cells of qm\_flit_data[182] tens of microns away, where two HB4xp67
  drove 15 fF at 340 ps of slew and the path took 860 ps.
* The header stage's clock. At FF the header registers were clocked 84 ps
  after the input slots (363.8 against 279.0 ps). Its branch spreads from x 11
  to 206 um, and its upper nets, such as clknet_2_1__leaf at 37 x 32 um, grew
  slower with each closer view of their wires: the global-route estimate read
  the stage's hold at +7.3 ps after repair, sign-off at -22.7 ps.
* The middle station's leaf. clknet_leaf_20 of the middle station drove 7
  sinks over 133.5 um (x 210 to 331 um), so middle_q[556] saw 146 ps of clock
  slew at SS and 139.6 ps at TT. The clock tree's own report of run 013 had 34
  clock nets with a sink more than 40 um from their driver.

Changes
-------

* Placement keeps one ten-site placeholder (DECAPx4) per hold repair beside
  each input-slot flop, 2,236 in all; the column grows to x 2.7 to 17.2 um.
  The clock-tree and global-route hold repairs each free their own before
  they repair.
* The clock tree gives the sinks farther than 40 um from their net's driver a
  buffer of their own at their centre (42 sinks on 36 buffers). A trial that
  buffered every clock wire over 40 um again with ``repair_clock_nets``
  shortened the nets but unbalanced the tree (hold before repair -209.5 ps
  against -107.8 ps) and was dropped. Smaller clusters (16 sinks within
  30 um) changed neither the long nets nor the hold cells (4,086).
* The header registers' clock pins carry 30 ps more hold uncertainty during
  the repairs at the clock tree and global route (``hold_margins.tcl``), for
  the wire that routing adds to their branch. The run below did not have it
  on the middle station yet.

Results at global route
-----------------------

==============================  ===================  ===================
Figure                          Run 013              Run 014
==============================  ===================  ===================
delay cells at the clock tree   4,159                1,932
clock nets with a sink >40 um   34                   1 (after repair)
global-route overflow           0 (18 extra iter.)   0 (11 extra iter.)
M6 over the wall                348 of 984 tracks    343 of 984 tracks
port inputs below 10 ps, GR     739 (-60.4 ps)       356 (-41.7 ps)
delay cells at global route     11                   156 + 2 in shift
setup at SS after repair        -201.6 ps            +23.4 ps
hold at FF after repair         +7.3 ps              -6.1 ps
==============================  ===================  ===================

The setup miss of run 013 is gone at global route: the worst path is now
u_ingress.g_slot[1].u_slot.q[172] at +23.4 ps. The one hold miss left,
-6.1 ps at FF from header_data[127] to middle_q[127], is the header's pattern
on the middle station: its clock arrived at 398.2 ps against the header's
314.5 ps. The 30 ps of extra hold margin was therefore given to the middle
station's clock pins too, and that flow went to the whole sign-off run 015.
