.. ---------------------------------------------------------------
.. 009_route_sparse_mesh.rst  Routed block with the first bump-site grid
.. ---------------------------------------------------------------

Routed block with the first bump-site grid
==========================================

Commit 0474bb7 (RTL ef7760b, NUM_QUEUES 24) went from a clean build folder
through ``make gds`` at 8 threads for the front of the flow and 6 for the back
end. Its M9 straps alternated every 25/3 um and its M8 straps stood 21.6 um
apart per net. Two earlier back-end runs of f2bcf0b and ef7760b were stopped
when their machine was replaced, before detailed routing ended, and left no
results.

The flow reproduced the placement of the same inputs exactly. Detailed routing
took 52 minutes at a peak of 35.5 GB and ended clean::

    func   setup_wns_ps     59.5  setup_tns_ps        0.0  hold_wns_ps     12.7
    Total          6513212       1315871           20.20%             0 /  0 /  0
    M6 over the wall (y 2.2 to 86.2 um): peak demand 370 of 984 tracks
    [INFO DRT-0199]   Number of violations = 0.

The flow's own timing on its extraction then read setup -13.1 ps (TNS
-20.3 ps), hold -0.3 ps and 98 slew misses, 84 of them on SE pins. The
sign-off groups for layout and timing were run on this database
(``signoff run --only`` with an own output folder), and power and ir in a
second run:

======================  ========================================================
Check                   Result
======================  ========================================================
routing                 no marker (fails only on its stale pending row)
grid, lvs, equiv        pass
drc                     pass on 137 of 684 windows, 56,846 markers in 16 rules
                        that stock blocks break too
crossings, structure    pass
slack                   setup -51.1 ps at SS (23 endpoints, qm\_ inputs to the
                        input slots through five hold buffers), hold -0.3 ps
                        at FF, shift hold -36.4 ps at FF from scan_in[4]
clocks                  port skew 91.8 ps against 62.5 ps (674 of 1,727 port
                        registers), clock slew at TT 134 ps on 15 pins
electrical              94 slew misses at SS, worst 567 ps on a scan enable
                        net of 52 loads, and one capacitance miss
power                   163.3 mW on the workload run
ir                      VDD 14.61% (102 mV), VSS 8.42% (58.9 mV)
======================  ========================================================

The drop was far over the 3% limit, and even the cell nearest a bump sat 49 mV
below the supply. Each bump fed a 1.6 um M9 strap at a point, and its current
ran up to 10 um along that strap to the nearest M8 crossing of its net, with
M8 and M9 at 0.4 ohm per square in the sign-off's analysis. The grid was
changed so that an M8 strap of each net runs under every bump row of that net,
each bump sitting on a crossing, and the M9 straps of each net stand 50/7 um
apart instead of 50/3 um.

An ECO stage that repaired the misses on the routed database was tried. Its
repair added 97 cells and destroyed the wires of 224 nets, but the following
detailed route reported 1.5 million markers 70% into its first iteration, and
it was stopped. The scan enable slew and the lost setup margin went into the
global-route repair instead (fanout limit 24, setup margin 25 ps), which the
next run tests.

Not run on this database: the bench on the final netlist, gatesim, size and
the own checks. The RTL was changed after this run (the AHB bridge fix of
54197cc), so its layout is not the one signed off.
