.. ---------------------------------------------------------------
.. 006_place_credit_fix.rst  Placement after the credit return fix
.. ---------------------------------------------------------------

Placement after the credit return fix
=====================================

The grant FIFO now pops at the take on the west port, and the grant's queue
and timestamp travel with the flit through the two input slots (RTL e86434f).
``make place check-floorplan flow-early THREADS=4`` ran on commit 44e883d,
which also holds the straight flit lanes of run 005.

Synthesis gave 53,444 cells, of which 50,281 are logic cells (buffers and ties
aside), 10,620 flops and 13.1% SLVT. The 42 extra slot flops and their muxes
moved the logic count by 374 cells. The core came out at 352.46 by 175.77 um
and placement ended at 53.9% utilization.

==========================  ============  ============
figure                      run 005       run 006
==========================  ============  ============
logic cells                 49,907        50,281
func setup WNS              +30.2 ps      +62.1 ps
shift setup WNS             +1167.9 ps    +1177.2 ps
hold WNS                    +13.4 ps      +13.1 ps
floorplan check faults      0             0
==========================  ============  ============

The worst functional path is now the register read mux of the AHB registers,
from the registered address to the read data::

    slack  depth  endpoint                    startpoint
    62.1   23     reg_rdata[6]$_SDFFE_PP0P_/D reg_addr[3]$_DFFE_PP_/CLK
    102.3  22     sample[15]$_SDFF_PP0_/D     u_meta_store.g_bank[7].u_rf.u_macro/rclk

The path from qm_flit_valid into the grant FIFO is not among the first 100.
``signoff run --early`` on the placed database passed lock, placement,
exceptions, constrained and sdc (SIGNOFF PARTIAL). Clocks are ideal at this
stage, and the shading in the layout picture of the README comes from this
database (``make picture``).
