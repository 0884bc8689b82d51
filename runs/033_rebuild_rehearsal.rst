.. ---------------------------------------------------------------
.. 033_rebuild_rehearsal.rst  Release 1.3 chain rebuilt from an empty folder
.. ---------------------------------------------------------------

Release 1.3 chain rebuilt from an empty folder
==============================================

Run 033 rebuilt the whole chain of release 1.3 once, to show that one make
builds it in one pass and repeats runs 030 and 032. It is not the release
run: it built the layout alone, from 0ebc6a2, before the bench patches had
landed. One command on a fresh clone, into an empty build folder:

.. code-block:: text

   make FLOW=metal THREADS=8 BACKEND_THREADS=8 build/metal/6_final.gds \
        build/metal/ers_slice_ss.lib build/metal/ers_slice_ff.lib

It took 159 min, beside CI runs, a bench and mutant runs and a gate-level
simulation, and ended with status 0. The start's route ended at 1 h 15 min,
the 1.2 ECO's route at 1 h 53 min, the 1.2 final database at 2 h 02 min and
the metal route at 2 h 33 min. The metal route stage took the same 39 GB as
in run 032.

Every database equals the one it repeats:

============================================  =============  ===============
Database                                      Compared with  sha256
============================================  =============  ===============
start_1_1 .../backend/5_route.odb             run 030        equal
start_1_1 .../backend/5_eco.odb               run 030        equal
backend/7_5_route.odb                         run 030        equal
backend/7_6_eco.odb, backend/6_final.odb      run 030        equal
backend/6_final.v                             run 030        equal
metal/8_1_connect.odb, 8_1_connect.rpt        run 032        equal
metal/8_2_route.odb                           run 032        equal
metal/6_final.v, metal/6_final.def            run 032        equal
metal/6_final.spef                            run 032        date line only
============================================  =============  ===============

So the held-route stage, whose global route took a layer range in 96201de,
routes the 1.2 ECO as before, and the metal stages of the make flow give
the trial's layout exactly. The metal route report reads 154.60 um of wire
added on 10 nets, on M2 to M5 and V1 to V4, as in run 032.

Sign-off on the rebuilt layout
------------------------------

``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8"`` from a
clone of 942e4ba, on run 033's build folder, found every stage up to date
and ran the release copy, the reference netlist of the patched RTL and the
whole sign-off run, which ended in 49 min, beside a CI run:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ers_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: cells added, removed, moved and resized 0, nets rerouted 10,
setup +31.19 ps, hold +2.07 ps, clock slew 32.35 ps, drop 2.92%, cell area
9,573.0 um2, 162.61 mW (an estimate on the macros' typical views), timeout
replay 6 cycles and 409.6 Gb/s. The record check compares them with
runs/signoff.csv of release 1.2, since no run recorded 1.3.

This is not the release run. The layout was built from 0ebc6a2 and signed
off from 942e4ba, which differ in the bench and model patches, the CI, the
documents and the metal cases, none of them an input of a layout stage. The
own checks passed 8 of 8. The hand-off step then made the release copy
again, because the copy kept its source files' dates and stood older than
its stamp, and the parasitics run that it started emptied build/signoff_backend,
so the whole run's report.json is lost. The figures above were read from it
before. 4870521 dates the copy's files at the copy and lets the parasitics
wait for the copy without depending on its date.
