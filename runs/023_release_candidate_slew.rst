.. ---------------------------------------------------------------
.. 023_release_candidate_slew.rst  Release candidate with one slew miss
.. ---------------------------------------------------------------

Release candidate with one slew miss
====================================

This run built 8b8e818 from a fresh clone into an empty build folder with
``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8 --record"``,
in one pass, in 2 h 30 min (peak 40.3 GB, in detailed route). Its stage
databases up to shift hold have the same checksums as those of release
candidate 2 of run 022, which built the same flow, and its global route
printed the same figures (setup +12.87 ps, hold +8.95 ps, no overflow).
Detailed route ended with 0 violations after about 55 minutes.

Sign-off
--------

::

    SIGNOFF FAIL ers_slice (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 1 pins over; worst place10836/A 0.3656 ns (at most 0.32)

Every other check passed, the own checks 8 of 8 among them. The one pin is
the input of a BUFx2 at x 179.3 um that repeats a register-file write-data
bit (wdata_in[24]) along the top of the wall. Its driver, place10837, a
BUFx2 at x 88.2 um, also feeds the pins of register files 4 and 5, over
about 91 um of wire.

The route log shows where the slew came from::

    max slew
    Pin                                    Limit    Slew   Slack
    place10836/A                          320.00  369.84  -49.84 (VIOLATED)

That report is the last of the global-route stage. The slew repair runs
early in the stage, before the setup and hold repairs and before the
incremental route ends. On a trial of the stage at 6 threads on the same
shift-hold database, ``report_slews`` on the pin read 198 ps after the
slew repair, after the setup repair and after the hold repair, and 381 ps
once ``global_route -end_incremental`` had routed the changed nets again.
The ECO stage could only swap place10837 to SLVT (403 to 366 ps at SS in
its own extraction), and it swaps no cell to a larger one, since that would
need new wires. The ECO stage has no fix for such a pin.

Fix
---

The global-route stage now runs a second slew repair after the incremental
route has ended, on the final guides, and routes its changes incrementally
again (c3d12d1). The second pass has no wire-length bound. With the bound,
the 6-thread trial split 65 long wires and ended with setup at -192.5 ps.
Without it, a trial at 8 threads on the same database (the thread count of
the release run) repaired 7 slew and 9 fanout violations with 12 buffers
and 2 resizes, and ended global route with the same setup (+12.87 ps) and
hold (+8.95 ps). Its last report still lists one pin on the estimate::

    u_pick.g_queue[16].u_queue.enable_q$_SDFF_PP0_/SI  320.00  333.22  -13.22 (VIOLATED)

That pin is the first flop of scan chain 1, at the end of a 204 um net from
the scan_in[1] port buffer at the south edge. In this run's final database
the same net read 254.2 ps at SS under the sign-off SS extraction (a
hand-run OpenSTA session on ``6_final.odb`` with ``parasitics/SS.spef``).
Whether it stays under the limit after the second pass is shown only by the
next whole run.

Figures
-------

The table compares this run with run 020, the rebuild of release 1.0.
Power is from the workload run at TT, with the macros on their
typical-only views, so the macro figures are estimates.

================================  ===================  ===================
Figure                            run 020              run 023
================================  ===================  ===================
setup at SS                       +43.3 ps             +26.5 ps
hold at FF, func and shift        +2.9 ps              +2.1 ps
clock slew at TT                  31.7 ps              30.5 ps
port skew at SS, core_clk         31.5 ps              38.4 ps
slew at SS                        316.1 ps, none over  365.6 ps, 1 pin over
IR drop VDD, VSS                  1.99%, 2.93%         2.01%, 2.92%
cell area                         9,807.4 um2          9,445.9 um2
utilization                       56.3%                55.7%
hold cells, final                 7,716                2,660
power, workload                   162.84 mW            162.47 mW
outside the macros                30.62 mW             30.25 mW
clock                             8.20 mW              8.39 mW
synthesized cells                 53,367               53,913
================================  ===================  ===================

Hold cells were counted by ``scripts/hold_cells.tcl`` in each stage
database: 2,260 after the clock tree, 2,369 after shift hold and 2,660 in
the routed, ECO and final databases. The global-route hold repair reported
"Inserted 62 hold buffers" (RSZ-0032), but the routed database holds 292
more cells named hold than the shift-hold database, one for nearly each of
its 295 endpoints (header stage 146, east end 63, port inputs 63). Run
022's figure of 2,431 at global route added the logged 62 to the shift-hold
count and is wrong by 229. The final groups are port inputs 1,140, macro
inputs 594, header stage 544, east end 151, scan inputs 119, other 111 and
middle station 1.

The worst setup path at SS starts at register file 6 (rclk at 423.9 ps,
43.7 ps after the core_clk mean of 380.2 ps) and ends at sample[15], whose
clock arrives at 346.5 ps. It passes through the register file's typical
view, so the figure is an estimate.

Not done
--------

No ``signoff run --release`` was run on this build, since the run failed.
The hand-off views were built by its ``make signoff`` but are not a
release.
