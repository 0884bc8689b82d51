.. ---------------------------------------------------------------
.. 013_port_columns_signoff.rst  Whole sign-off run of the closure changes
.. ---------------------------------------------------------------

Whole sign-off run of the closure changes
=========================================

This run built the bridge fix of d8adf03 (RTL e0bbf09 with its assertion),
the port-register columns, the denser grid of run 011, shift-mode hold repair
at global route and the frozen outline from a fresh clone into an empty build
folder, by ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8
--record"`` on d07caf7. The stages up to detailed routing ran in that one
pass. The ECO stage then failed, and the checkout was brought forward for
each attempt at it (410a5fb, 167282c, c6fa0a3) and finally to a9e5253, which
leaves the ECO out of make (ECO=0). On a9e5253 the same command carried on
from the routed database through finish, GDS, views, the whole sign-off run
and the own checks. Only eco.tcl and mk/backend.mk changed between these
commits, and no earlier stage reads either.

Route
-----

Global route ended without overflow after 18 extra iterations (run 010
needed 7), with M6 over the wall at 348 of 984 tracks. Detailed route ended
without violations after 47 minutes at 39.8 GB. The hold endpoints below the
10 ps margin before each repair, by group:

==============  ===========  ===========  =============
Group           Clock tree   Global       Global route,
                             route        shift
==============  ===========  ===========  =============
macro inputs    988          151          0
port inputs     1,094        739          2
scan inputs     1,693        360          1
header stage    121          446          0
east-end        313          66           0
other           12           86           0
delay cells     4,159        11           0
==============  ===========  ===========  =============

ECO
---

The ECO stage (flow/scripts/eco.tcl) read the routed database and its own
extraction, which showed -198.2 ps of setup at SS and -22.7 ps of hold at
FF. Its repair resized 25 cells and added 98 (95 hold cells), after which its
timing read +7.2 ps setup and +5.2 ps hold in both modes, with 245 nets to
route again. On d07caf7 its detailed route reported no violation up to 20% of
the first pass and then 981,160 markers at 30%, at 42 GB, and was stopped.
410a5fb kept the large nets out and counted threshold swaps as no change,
which left the same 245 nets, so it was stopped before routing. 167282c put
the old fill back and refilled the rest with filler_placement, which ignored
the restored fill, and check_placement stopped it on 147,749 overlaps.
c6fa0a3 closed the freed sites with single-site fillers instead, and its
detailed route diverged as the first did (981,117 markers at 30%). The cause
is not found. The flow now leaves the stage out unless ECO=1, and finish
reads the routed database.

Sign-off
--------

The whole run, both modes at SS, TT and FF::

    SIGNOFF FAIL ers_slice (not signed off): 25 passed; failed: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

======================  ======================  ======================
Figure                  Run 010 (54197cc)       Run 013 (e0bbf09)
======================  ======================  ======================
setup at SS             -1.3 ps, 1 endpoint     -223.6 ps, 9 endpoints
hold at FF, func        -5.4 ps, 5 endpoints    -22.7 ps, 45 endpoints
hold at FF, shift       -15.4 ps, 9 endpoints   -22.7 ps, 45 endpoints
port skew at SS         93.4 ps                 49.7 ps
clock slew at TT        127.7 ps, 25 pins       139.6 ps, 11 pins
slew misses at SS       1,677                   28
IR drop VDD, VSS        4.41%, 5.17%            1.85%, 2.95%
gatesim                 fails from seed1/seed2  24 of 24 pass
======================  ======================  ======================

The port registers now arrive within 49.7 ps of the mean at SS (48.5 ps at
FF), so the clocks check fails only on the clock slew at TT, on 11 pins of
the middle station's gated branch. The drop passes on both rails, VSS by
0.05 points. gatesim passes on both netlists from every start, which closes
the bridge fault of run 010.

The setup miss sits on the qm\_ inputs into the input slots. Hold repair put
delay cells on the port paths, but the input-slot column and the port buffers
beside it leave no free sites, so legalization set those cells down far from
the pins::

    qm_flit_data[182] (in)                        962.02
    hold20921/Y (HB4xp67_ASAP7_75t_R)    15 fF   1186.42   slew 340 ps
    hold16483/Y (BUFx2_ASAP7_75t_R)      15 fF   1329.36
    hold20922/Y (HB4xp67_ASAP7_75t_R)    15 fF   1609.07   slew 367 ps
    ...
    u_ingress.g_slot[0].u_slot.q[182]/D          1820.57   slack -198.2 ps

The same cells give the 28 slew misses at SS. The hold miss is on the stage
from the input slots to the header stage, which the placer set down beside
the column, where the shift-mode repair at global route added no delay and
the func repair stopped short of its margin (RSZ-0064). A column that leaves
free sites beside each row for the port paths' delay cells, or delay cells
as the port buffers themselves, is the fix to try next.

The cell area is 9,487 um2 (utilization 55.8%) and the power of the workload
run 162.3 mW, 132 mW of it in the macros on their typical-only views, an
estimate.
