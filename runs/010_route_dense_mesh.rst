.. ---------------------------------------------------------------
.. 010_route_dense_mesh.rst  Whole sign-off run of the frozen RTL
.. ---------------------------------------------------------------

Whole sign-off run of the frozen RTL
====================================

RTL 54197cc with the denser M8 and M9 mesh, the fanout limit of 24 and the
setup margin of 25 ps at global route was built from a clean build folder by
``make gds`` on a checkout of c73dac5, and ``make signoff SIGNOFF_ARGS="-j 8
--record"`` then ran on a checkout of a9f9c81, which changed no flow input.
Global route had no overflow (M6 over the wall at 381 of 984 tracks) and
detailed route ended without violations.

The whole run, both modes at SS, TT and FF::

    SIGNOFF FAIL ers_slice (not signed off): 21 passed; failed: rtl, routing,
    ir, record; open: gatesim, slack, clocks, electrical

rtl, routing and record failed only because their pending rows from backend_2
had nothing left to judge. The misses against run 009:

======================  ======================  ======================
Figure                  Run 009 (ef7760b)       Run 010 (54197cc)
======================  ======================  ======================
setup at SS             -51.1 ps, 23 endpoints  -1.3 ps, 1 endpoint
hold at FF, func        -0.3 ps                 -5.4 ps, 5 endpoints
hold at FF, shift       -36.4 ps                -15.4 ps, 9 endpoints
port skew at SS         91.8 ps                 93.4 ps
slew misses at SS       94                      1,677
IR drop VDD, VSS        14.61%, 8.42%           4.41%, 5.17%
======================  ======================  ======================

The fanout limit brought setup close, but the repair took HB3xp67 delay cells
as fanout buffers, which left 1,677 pins at up to 412 ps of slew. route.tcl
keeps the delay cells out of that repair since e6054e9, which is not yet
routed. The denser mesh cut the drop by a factor of three. The rest sits at
the metadata register files on top of the wall.

gatesim failed on the final netlist from two random starts, and the own
four-state check (xcheck) found ahb_hreadyout and ahb_hresp unknown in cycles
8 and 9. Both come from the AHB bridge, whose fabric reset keeps the state
FAB_EARLY, so an unknown or power-up value of it survives the reset. The other
own checks passed: scan shift on both netlists, utilization (51.93% at the
floorplan, 56.51% final), SLVT share (7.0%) and the clock report.
