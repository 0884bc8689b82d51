.. ---------------------------------------------------------------
.. 016_clock_pins_signoff.rst  Whole sign-off run with clock sinks measured from pins and the ECO stage
.. ---------------------------------------------------------------

Whole sign-off run with clock sinks measured from pins and the ECO stage
========================================================================

This run built 2487b80 (far clock sinks measured from pin positions, the
threshold-swap ECO on by default) from a fresh clone into an empty build
folder, by ``make signoff THREADS=8 BACKEND_THREADS=8 SIGNOFF_ARGS="-j 8
--record"``, in one pass from synthesis to the own checks. While detailed
routing ran, the checkout was brought forward to 35e77a5, which changes only
the ECO stage (its extraction runs in a session of its own, see run 015);
the ECO stage, which started after that, ran the script of 35e77a5. No
earlier stage reads eco.tcl or eco_extract.tcl. RTL e0bbf09, NUM_QUEUES 24.

Flow
----

=====================================  ==================================
Stage                                  Figure
=====================================  ==================================
clock tree                             19 far sinks on 17 buffers, no
                                       macro among them; 6,279 delay cells
global route                           no overflow; after repair setup
                                       -6.25 ps at SS, hold +0.67 ps at FF
                                       (278 + 5 delay cells)
detailed route                         0 violations
ECO (own timing)                       13 slew swaps, 3 hold swaps; hold
                                       -2.28 to +2.64 ps, setup +35.8 ps
=====================================  ==================================

Sign-off
--------

::

    SIGNOFF FAIL ers_slice (not signed off): 25 passed; failed: slack;
    open: clocks, electrical

slack fails only because its pending row now covers nothing: setup, hold
and the output checks pass in both modes at every corner.

==========================  ==========================  =====================
Figure                      Run 015                     Run 016
==========================  ==========================  =====================
setup at SS                 +5.9 ps                     +36.8 ps
hold at FF, func and shift  -11.0 ps, 10 endpoints      +2.6 ps
slew misses at SS           6, worst 341.8 ps           1, 381.9 ps
clock slew at TT            70.5 ps, 2 pins             80.9 ps, 2 pins
port skew at SS, core_clk   33.5 ps                     28.4 ps
IR drop VDD, VSS            1.85%, 3.19%                1.89%, 2.87%
cell area, utilization      9,885 um2, 56.4%            9,604 um2, 56.0%
power, workload (estimate)  162.8 mW                    162.2 mW, 132.2 macros
==========================  ==========================  =====================

gatesim (24 of 24), DRC, LVS, routing, equivalence, bench, coverage (99.7%
of lines, 99.2% of branches), mutants (30 of 30, 19 of 20) and the rest
pass, and the own checks pass (8 of 8). The VSS drop passes now that no
buffer stands at the foot of the die; the worst points are
clkbuf_leaf_0_core_clk (VSS) and macro_clock_buffer_015714 (VDD).

What stays open:

* Clock slew 80.9 ps at TT on ``u_meta_store.replay_bank_q[0]`` and
  ``[2]``. It was 70.5 ps on the same pins in run 015; the leaf that drives
  them was not split, since its sinks stand within 40 um of its driver. Not
  read further in this run.
* Slew 381.9 ps at SS on place10504/A. The ECO's first slew round swapped
  13 drivers (10 of them delay cells) and left 1 of the 13 over its limit;
  its second round found no faster flavour with hold room
  left on this one.

The layout picture in the README is this run's GDS (``make picture``).
