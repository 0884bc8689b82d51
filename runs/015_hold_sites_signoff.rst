.. ---------------------------------------------------------------
.. 015_hold_sites_signoff.rst  Whole sign-off run of the hold sites and far-sink buffers
.. ---------------------------------------------------------------

Whole sign-off run of the hold sites and far-sink buffers
=========================================================

This run built the flow of trial 014 (hold sites beside the input-slot
column, far clock sinks on buffers of their own, 30 ps more hold margin on
the header and middle stations in repair) from a fresh clone of 7802ae7 into
an empty build folder, by ``make signoff THREADS=8 BACKEND_THREADS=8
SIGNOFF_ARGS="-j 8 --record"``, in one pass from synthesis to the own checks
(2 h 5 min; the ECO stage was still off by default). RTL e0bbf09, NUM_QUEUES
24.

Flow
----

=====================================  ==================================
Stage                                  Figure
=====================================  ==================================
synthesis, floorplan, grid, placement  75 s, 7 s, 82 s, 238 s
clock tree                             42 far sinks on 36 buffers;
                                       8,985 hold cells (the repair's line
                                       reads 2,206 buffers and 437 resized,
                                       see run 017)
global route                           no overflow; after repair setup
                                       +16.5 ps at SS, hold -2.97 ps at FF
                                       (333 + 4 delay cells)
detailed route                         0 violations, 45 min, 37.6 GB peak
=====================================  ==================================

Sign-off
--------

::

    SIGNOFF FAIL ers_slice (not signed off): 24 passed; failed: ir; open:
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

==========================  ======================  ==========================
Figure                      Run 013                 Run 015
==========================  ======================  ==========================
setup at SS                 -223.6 ps, 9 endpoints  +5.9 ps
hold at FF, func and shift  -22.7 ps, 45 endpoints  -11.0 ps, 10 endpoints
slew misses at SS           28, worst 448 ps        6, worst 341.8 ps
clock slew at TT            139.6 ps, 11 pins       70.5 ps, 2 pins
port skew at SS, core_clk   49.7 ps                 33.5 ps
IR drop VDD, VSS            1.85%, 2.95%            1.85%, 3.19%
cell area, utilization      9,487 um2, 55.8%        9,885 um2, 56.4%
power, workload (estimate)  162.3 mW                162.8 mW, 132.2 in macros
==========================  ======================  ==========================

gatesim (24 of 24), DRC, LVS, equivalence, crossings, bench, coverage,
mutants and the rest pass, and the own checks pass (8 of 8). The setup miss
of run 013 on the qm\_ inputs is gone: the port paths' delay cells now stand
beside the input-slot column.

Causes of the misses, read in the reports and the database:

* Hold, -11.0 ps at FF on 10 endpoints: scan paths between the replay
  buffer's write-data registers (``g_slice[0].g_bank[2].u_sram.wdata[0]``
  QN to ``g_slice[1].g_bank[0].u_sram.wdata[25]`` SI), with no cell between
  them. The capture clock passes far_sink_buffer_515743, which clknet_leaf_0
  reaches over 95 x 69 um, 61 ps late at FF; the global-route estimate of the
  branch was 20 ps short.
* Slew, 6 pins at SS: three qm\_ input nets, where a delay cell
  (HB4xp67, RVT) beside the pin drives 12 um to the input buffer, 339.9 ps at
  its output and 341.8 ps at the buffer.
* Clock slew at TT, 70.5 ps on 2 pins (``u_meta_store.replay_bank_q[0]`` and
  ``[2]``) of clknet_leaf_471, whose BUFx12 at x 118 um drives flops to
  x 144 um.
* VSS drop 3.19% at far_sink_buffer_2015758, (19.98, 2.16) um, at the foot
  of the die; VDD's worst point, 1.85%, is another such buffer. The far-sink
  split measured from cell origins, and a macro's origin lies 84 um below
  its clock pin, so all 16 SRAM clocks (and 4 register-file clocks) were
  judged far and given a BUFx12 at their origin: 168 um of extra clock wire
  each, and a strong buffer where the rails are weakest. Measuring from pin
  positions (2487b80) leaves 19 sinks on 17 buffers and no macro among them.

ECO by threshold swaps on this routed database
----------------------------------------------

The threshold-swap ECO of a7decc0 was tried on this run's routed database
with its own extraction, as flow/scripts/eco.tcl runs it:

=========================  ==========================  =====================
Pass                       Swaps                       Own timing after
=========================  ==========================  =====================
slew                       3 delay cells RVT to LVT    0 pins over
setup                      none needed                 +5.9 ps
hold, func                 13 (10 flops, 3 buffers)    -1.85 ps, 1 endpoint
hold, shift                1 scan-in buffer            -1.85 ps
=========================  ==========================  =====================

Its timing agrees with the sign-off's on the worst hold path (-11.02 against
-11.018 ps). The endpoint left, ``g_slice[1].g_bank[0].u_sram.wdata[25]``
SI, is driven straight from a flop that is already RVT, so no threshold swap
is left on it.

The same build folder was then carried on from the routed database on
a7decc0, which turns the ECO stage on (ECO=1): ``make signoff`` ran only the
ECO, finish, GDS, views, the whole sign-off run and the own checks::

    SIGNOFF FAIL ers_slice (not signed off): 21 passed; failed: routing,
    ir, drc, lvs, electrical; open: slack, clocks

The swaps did what their own timing said: slew passes at SS (worst 318.5 ps
against 320) and hold is -1.85 ps on the one endpoint above, in both modes.
The electrical check fails only because its pending row now covers nothing.
But routing (41,316 markers: 36,056 Min Area, mostly on M2, and 5,228
Corner Spacing, mostly on M3),
drc (V1.M2.EN.2, M2.S.6, M3.S.6) and lvs (13 M2 wire ends missing from the
GDS) failed, and none of the markers lies at a swapped cell. The cause is the
ECO's own extraction: extract_parasitics reorders every wire of the database
it runs on so that each path starts at its pin, and the database written
after it streams wire ends without their extension. The finish stage writes
its database and DEF before it extracts, which is why run 015 without the
ECO passed. 35e77a5 extracts in a session of its own (eco_extract.tcl),
which writes only the SPEF. With it, the same ECO on the same routed
database, then finish and GDS, pass ``signoff run --only lvs`` (7 of 7).
