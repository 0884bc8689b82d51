.. ---------------------------------------------------------------
.. 038_release_1_4_one_pass.rst  Release 1.4 in one pass, release bars
.. ---------------------------------------------------------------

Release 1.4 in one pass, release bars
=====================================

Run 037 built release 1.4 from 40fccdc and was continued in its folder
after each of four stops, so no pass from an empty folder had been made,
and ``signoff run --release`` had not been run on the layout. This run
built 3eae9cc from a fresh clone into an empty build folder with::

    make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8 --release"

Against 369f0ad, where run 037 ended, 3eae9cc changes only the pairing of
the own checks' chain files (``mk/backend.mk``), documents and run records.
The pending list was empty. The run shared the machine with run 039 (bench
and mutant runs at ``-j 3``) and, for its first 20 minutes, with CI.

Times
-----

The parts of the run, from the stage files' dates:

==============================  ===========  ===================================
Part                            Time         Notes
==============================  ===========  ===================================
synthesis to placement          13 min       synthesis 2 min, placement 8 min
scan, clock tree, shift hold    12 min
route                           1 h 38 min   detailed route 58 min 52 s, peak
                                             39.1 GB, 0 violations
swap and clock-swap stages      19 min
finish, GDS, views              10 min
sign-off                        1 h 4 min    at -j 8, gatesim of run 039 beside
                                             it at -j 4
own checks, hand-off views      11 min
==============================  ===========  ===================================

Repeat of run 037
-----------------

Each stage's output was compared with run 037's by sha256:

================================  ===========================================
File                              Against run 037
================================  ===========================================
1_synth.v                         equal
2_floorplan.odb, 3_place.odb      equal
4_1_scan to 4_3_shift_hold.odb    equal, and the re-stitched chain file
5_route.odb                       equal
5_eco.odb, 5_clock_swap.odb       equal
6_final.odb                       equal
6_final.gds                       equal but for the date records of the library
                                  and of 210 structures (records compared with
                                  those dates masked)
================================  ===========================================

All 100 figures of the sign-off's report equal run 037's but
rtl_simulation_s (4.79 s against 5.91 s), the bench's wall time.

Sign-off
--------

The release run ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ers_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It passed one check more than run 037, record, which compares the run's
main figures with ``runs/signoff.csv`` (written by run 037) within 2%.
report.json reads release true, verdict PASS, and no check left out.
Setup at SS +15.8 ps, hold at FF +3.2 ps, shift hold at SS +3.4 ps, clock
slew 31.6 ps, VSS drop 2.91%, cell area 9,397.8 um2 and power 162.4 mW (an
estimate: the macros have typical views alone), as in run 037.

Own checks
----------

The make's own checks, on the final netlist and database of this run::

    own checks: 8 passed, 0 failed

``make check-cases`` then ran each own check's bad input on this run's
files::

    scan_broken_chain: failed as expected (chain 9 length 669 FAILED, 349 of 688 bits wrong)
    xcheck_reset_open: failed as expected (XCHECK FAIL: 400 unknown samples)
    vt_share_all_slvt: failed as expected (VT SHARE FAIL)
    utilization_half_core: failed as expected (UTILIZATION FAIL: 104.06% is outside 52 +/- 1%)
    utilization_final_half_core: failed as expected (UTILIZATION FAIL: 111.25% is outside 56 +/- 2%)
    clock_report_port_register_early: failed as expected (CLOCK REPORT FAIL: 2 of 4 clock and corner pairs)
    lef_pin_moved: failed as expected (LEF CHECK FAIL: 2 faults, first: qm_flit_data[300] is not on the west edge)
    lef_obstruction_dropped: failed as expected (LEF CHECK FAIL: 1 fault, first: M6 is open at (0.000, 0.000) um, away from any pin)
    hold_compare_unparsed: failed as expected (hold_compare: tests/cases/hold_compare_unparsed.tsv:3: unparsed line)
    cases: 9 passed, 0 failed

Not checked
-----------

The release run has no [[fault]] entries, so faults is N/A as in every
release. The protocol models are not part of make signoff and were not run
again.
