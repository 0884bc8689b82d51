.. ---------------------------------------------------------------
.. 005_place_straight_lanes.rst  Flit lanes at one height on both edges
.. ---------------------------------------------------------------

Flit lanes at one height on both edges
======================================

Run 003 spread the pins of each side edge evenly over the band, so the west
edge, with 632 pins, and the east edge, with 578, put the same data bit at
different heights. Lane 511 entered at 159.85 um and left at 166.57 um, and
every lane of the flit bus had to jog by up to 6.7 um on its way across.

Both edges now use the west edge's pitch and are walked from the foot of the
band, so data bit b sits at the same height on both sides and the header and
descriptor stand above the data. A first try walked each edge from its own top
and left three lanes one M4 track apart after snapping (lanes 135, 303, 447),
which the new lane check of scripts/check_floorplan.tcl reported::

    [WARNING FLW-0700] flit lane 135 enters at 107.196 um and leaves at 107.244 um
    [ERROR FLW-0703] floorplan check failed with 3 faults

Walking from the foot gives each lane the same sum on both edges, and the
check then passed with no fault. A new bad input,
tests/cases/floorplan_lane_offset.tcl, moves lane 0 up by one track on the east
edge, and the check rejects it.

``make place check-floorplan check-floorplan-cases THREADS=4`` ran on RTL
2e8ea0e with the new pin script.

==========================  ============  ============
figure                      run 003       run 005
==========================  ============  ============
largest lane offset         6.72 um       0
func setup WNS              +59.4 ps      +30.2 ps
shift setup WNS             +1154.6 ps    +1167.9 ps
hold WNS                    +12.8 ps      +13.4 ps
utilization after place     54.0%         54.0%
==========================  ============  ============

The functional slack moved by 29 ps with the new pin places, and stays well
inside the goal of -62 ps. Clocks are still ideal at this stage.
