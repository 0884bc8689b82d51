.. ---------------------------------------------------------------
.. 002_place_sent_counter.rst  First placement, east counter path
.. ---------------------------------------------------------------

First placement
===============

``make place THREADS=8`` ran synthesis, floorplan, power grid and placement on
RTL f7ec16f (with a working-tree edit of ``ers_release.sv``) at 16 queues.
Timing was read at SS in both modes with ideal clocks, placement parasitics,
the 5% derate and 40 ps of setup uncertainty, with all 9,424 flops swapped to
SDFH and the 19 clock gates in place.

Functional setup missed the goal of -62 ps on one path. The sent-flit counter
of the egress stage took ``mac_flit_ready`` straight from its 560 ps port
budget into a 16-bit increment, which ABC had mapped as a ripple of OR3 gates
because it does not see port delays::

    560.0  560.0 ^ input external delay
    103.5  663.5 ^ mac_flit_ready (in)
     61.0  859.2 v _54259_/Y (OR3x1_ASAP7_75t_R)
       ... six more OR3x1 stages
     31.6 1278.2 ^ _75306_/Y (AND2x2_ASAP7_75t_R)
    -97.3   slack (VIOLATED)        endpoint sent[15]$_SDFFE_PP0P_/D

Only ``sent[11]`` to ``sent[15]`` failed, and every other path had at least
+32 ps. The fix was made in the RTL: the counter now counts the registered
transfer pulse (commit ae87772), which run 003 confirms.

The figures are listed below.

=======  ===========  ===========  =========
mode     setup WNS    setup TNS    hold WNS
=======  ===========  ===========  =========
func     -97.3 ps     -529.4 ps    +13.1 ps
shift    +1194.5 ps   0            +13.1 ps
=======  ===========  ===========  =========

Global routing, clock tree and the fast corner were not run.
