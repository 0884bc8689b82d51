.. ---------------------------------------------------------------
.. 032_metal_eco_trial.rst  Release 1.3 change in spare gates, first trial
.. ---------------------------------------------------------------

Release 1.3 change in spare gates, first trial
==============================================

Release 1.3 drops the far end's idle repeat of a nack of S while S = A. In
the RTL (eco/1_3_rtl.patch) the range result's valid bit takes
``valid_q && in_range && !(nack_q && idle)``, so the only changed next state
is that of u_ack.word_valid. In the 1.2 layout that register's D is the 1.2
patch's OR2 (eco_patch_518) of the 1.1 range result (net _40533_) and the
timer's expiry. S = A is not a single net there: the 1.2 patch compares
sent_q and acked_q in two halves, eco_net_438 and eco_net_448, each high when
its eight bits differ. A random-vector search over the 1.2 patch netlist
found no net equal to S = A or its complement, and exactly these two as its
halves. The change is therefore four spare gates:

=========  ======  =================================  ==========
Gate       Kind    Inputs                             Output
=========  ======  =================================  ==========
idle       NOR2    eco_net_438, eco_net_448           r13_idle
busy       INV     r13_idle                           r13_busy
keep_n     OAI21   nack_q's QN, r13_busy, _40533_     r13_keep_n
keep       INV     r13_keep_n                         r13_keep
=========  ======  =================================  ==========

eco_patch_518/A moves from _40533_ to r13_keep. Every input of a used spare
is on logic, so no used spare keeps a tie.

The trial ran the committed stages on run 030's signed-off database (a copy
of its build folder, not a rebuild): flow/scripts/metal_connect.tcl, then
flow/scripts/metal_route.tcl at 8 threads, then finish, GDS and views, and a
sign-off run of every group but function on the result.

Connect and route
-----------------

Island 12, 33.2 um from the logic that the change joins, was the nearest
with the four kinds. Its spares nor2_0, inv_0, oai21_0 and inv_1 were used,
and 321 spares are left, every one with its inputs on its island's ties.

The first route form bounded both routers to M2 to M4. The detailed router
stopped at once (DRT-0415, a held net with wires above its range), so the
committed form bounds the global route alone. The detailed router then
routed the 10 touched nets in one round, 0 violations on them, 0 held nets
moved and 0 held wires written again, in 24 min 19 s at 8 threads with a
peak of 39.0 GB. A first run of that form lost its database to an error in
the wire report, which now follows the database write.

The route report (build/metal/8_2_route.rpt):

.. code-block:: text

   Net                   Before    After    Added
   _00023_                17.48    39.27    21.80
   _40533_                34.08    65.22    31.14
   eco_net_438            17.67    49.25    31.58
   eco_net_448            21.31    50.34    29.03
   r13_busy                0.00     0.79     0.79
   r13_idle                0.00     0.61     0.61
   r13_keep                0.00    39.13    39.13
   r13_keep_n              0.00     1.25     1.25
   spare_12_tie_hi         3.33     3.33     0.00
   spare_12_tie_lo         7.02     6.30    -0.72
   wire added 154.6 um on 10 nets, on V1 to V4 and M2 to M5

Three nets (eco_net_438, eco_net_448, r13_keep) reach M5 although their
guides end at M4, so [frozen] keeps the layers from V5 up.

Timing
------

Neither repair nor swaps ran. The range result's valid bit lost 90.2 ps at
SS, from +140.8 ps in 1.2 to +50.6 ps, because _40533_ now also drives a
34 um wire to island 12 (slew 208 ps at its 17 loads). Every figure of the
block stayed where 1.2 left it.

=============================  ===============  ===============
Figure                         1.2, run 030     1.3 trial
=============================  ===============  ===============
setup slack at SS              +31.2 ps         +31.19 ps
hold slack at FF               +2.1 ps          +2.07 ps
port-register skew at SS       35.4 ps          35.4 ps
clock slew at TT               32.3 ps          32.35 ps
worst slew at SS               308 ps           308 ps
static drop, VSS               2.92%            2.92%
power                          162.6 mW         162.61 mW
cells added, removed, moved    (the 1.2 ECO's)  0, 0, 0
cells resized                  (the 1.2 ECO's)  0
nets routed again              (the 1.2 ECO's)  10
=============================  ===============  ===============

The port-register skew is that of scripts/clock_report.tcl on the final
database with its SPEF, as in the own checks.
The power figures are estimates on the macros' typical-only views.

Sign-off
--------

``signoff run signoff/ers_slice.toml -j 8 --only logic,timing,layout,decks,goals``
on the trial (build/signoff_t032a): 22 checks passed, antenna N/A (the kit
has no antenna rules), and goals failed only on the four bench figures,
which this run left out. frozen passed its 14 items with 0 changes each:
base_layers, pins, pin_order, outline and the layers V5 to Pad. equiv passed
6 of 6 against the reference netlist of the patched RTL, rtl 6 of 6, drc and
lvs passed.

``signoff run signoff/ers_slice.toml -j 4 --only gatesim`` from 475f49f,
with the 1.3 bench, on the reference netlist of the patched RTL and on the
trial's final netlist (build/signoff_t032g): 24 of 24 runs pass, in 1,475 s
beside a route.

Not run here: the bench, coverage and mutants (run 034 ran them on the RTL), the
other own checks, the hand-off views, and the rebuild of the start from an
empty folder (run 033).
