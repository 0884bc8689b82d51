.. ---------------------------------------------------------------
.. 003_place_24_queues.rst  Placement at 24 queues
.. ---------------------------------------------------------------

Placement at 24 queues
======================

``make place THREADS=8`` ran on RTL 87bf2dc, where ``NUM_QUEUES`` is 24 and the
sent-flit counter takes the registered transfer pulse. Synthesis gave 53,069
cells (49,907 logic cells, 10,572 flops, 11.3% SLVT). The floorplan sized the
core from that area to 352.03 by 175.50 um (aspect 2.01) with 9.018 um wall
channels, and placement ended at 54% utilization of the core (33,340 um2 with
the macros).

The figures before and after the RTL change are listed below (run 002 at 16
queues, this run at 24).

==========================  ============  ============
figure                      run 002       run 003
==========================  ============  ============
func setup WNS              -97.3 ps      +59.4 ps
func setup TNS              -529.4 ps     0
shift setup WNS             +1194.5 ps    +1154.6 ps
hold WNS (both modes)       +13.1 ps      +12.8 ps
placed area (with macros)   32,192 um2    33,340 um2
==========================  ============  ============

The worst functional paths are the token bucket update in the pick stage and
the round-trip sample of the release engine::

    slack  depth  endpoint                                            startpoint
    59.4   22     u_pick.g_queue[20].u_queue.bucket_q[3]$_SDFF_PP0_/D  queue_rate[341]$_SDFF_PP0_/CLK
    67.3   23     sample[14]$_SDFF_PP0_/D                             u_release.read_seq_q[2]$_SDFF_PP0_/CLK
    74.0   25     u_replay.pointer_q[14]$_DFF_P_/D                    u_ack.word_seq[1]$_SDFF_PP0_/CLK

A global route of this placement in a separate session (M2 to M7, 0.25 layer
adjustment, not part of the flow) had no overflow on any layer, with 21.6% of
M6 and 17.5% of all resources used. ``signoff run --early`` on the placed
database passed lock, placement (taps), exceptions, constrained and sdc.

Stage times at 8 threads were 60 s for synthesis, 8 s for the floorplan, 67 s
for the grid, 196 s for placement and 17 s for the timing report. The clock
tree, detailed routing and the fast corner were not run here.
