.. ---------------------------------------------------------------
.. 034_idle_nack_bench.rst  Bench and models for the idle nack rule
.. ---------------------------------------------------------------

Bench and models for the idle nack rule
=======================================

Release 1.3 drops a nack of S while S = A (interface, section 5.2). The
bench, the reference model and both Murphi models take the rule as patches
on the 1.2 files (eco/1_3_bench.patch, eco/1_3_model.patch), applied with
the RTL patch by make release-copy. Six steps check it:

==================================================  ==========  =============================================
Step                                                Test        What it drives
==================================================  ==========  =============================================
idle nack repeats                                   nack        5 repeats of a nack of S, 200 cycles apart,
                                                                on an idle link with the timer off
nack of S with flits outstanding                    nack        a nack of S with two queues' windows full
idle nack beside a flit at the east port            nack        a repeat sampled 2 edges before to 2 edges
                                                                after a held flit is taken
idle nack beside a timer expiry                     nack        repeats with REPLAY_TIMEOUT 2 on an idle
                                                                link, then nacks around an expiry
idle nack after a core reset                        resets      nacks of 0 at r+3 to r+123 and a stale nack
idle nack in the first cycle after a fabric reset   resets      a repeat 0 to 3 core cycles after the fabric
                                                                reset's release, injected by the bench
==================================================  ==========  =============================================

Where section 5.2 leaves the outcome free (a take at m-1 to m+1), the
scoreboard keeps both links until a flit that only one of them explains, as
it does for the replay timer. The 1.3 RTL dropped the repeat from m-2 to m+1
and judged it as a nack of A at m+2, so the judged branch inside the free
window was exercised only on a scratch RTL that reads S one cycle earlier,
which section 5.2 allows (12 of 12 runs passed). The last step injects the
word in place of the far end, because a real repeat cannot be timed to one
cycle.

Two 1.2 expectations counted such a nack and now do not: test=bad_acks, step
"nack of S" (NACKS + 2 becomes + 1), and test=resets, step "core reset in
mid-traffic" (NACKS 1 becomes 0 after the nack of 0 at r+3).

Results
-------

Each on the working tree with the three patches, at 4 threads:

=========================  =============================================
Check                      Result
=========================  =============================================
bench                      16 of 16 items, 409.6 Gb/s, forward 3, replay
                           7 and timeout replay 6 cycles
coverage                   99.70% of lines, 99.37% of branches
mutants                    30 of 30, 19 of 20 control (mutant 106, R39)
bench-random               60 runs pass, seeds 2, 7, 9, 10 and 14
make model                 ers_link.m 597,824 states, ers_pipeline.m
                           2,112,632 states, no error
make model-cases           both bad inputs fail the link model
=========================  =============================================

Mutants in the changed term came from three draws, chosen by running the
mutant draw alone for seeds 0 to 40 and then running those that reached it.
Each was caught by test=bad_acks, and mutants 10 and 91 by test=nack and
test=resets alone as well.

======  ======================================================  ===========
Seed    Mutant                                                  Verdict
======  ======================================================  ===========
0       10, valid_q && in_range stuck at 1                      caught
4       91, idle_nack inverted                                  caught
32      92, expire inverted in the valid bit's next state       caught
32      101, idle stuck at 1 in nack_q && idle                  caught
======  ======================================================  ===========

Draws 4 and 32 passed the bars at 29 of 30 and 17 of 20, and at 28 of 30
and 20 of 20. Their other survivors lie in units that the change does not
touch (ers_meta_store, ers_replay_buffer, ers_replay, ers_queue, ers_regs)
and got no new test.

On the 1.2 RTL
--------------

With the bench and model patches on the 1.2 RTL, 13 of 16 items passed and
three runs failed, each on NACKS:

.. code-block:: text

   test=nack    idle nack repeats: NACKS after 5 idle repeats of a nack of S
                (0x01c) reads 0x0000001e, expected 0x00000019
   test=bad_acks  counters: NACKS (0x01c) reads 0x00000003, expected 0x00000002
   test=resets  counters: NACKS (0x01c) reads 0x00000001, expected 0x00000000

A scratch copy whose fail() does not stop showed the rest: on 1.2 the steps
"idle nack repeats", "idle nack beside a flit at the east port", the idle
part of "idle nack beside a timer expiry" and both reset steps fail on their
own NACKS checks, and the east-port step also fails at m-2 on a replayed
flit with no replay pending. Every later failure is the same NACKS drift.

The bench's simulated time over all runs stayed at 3.0 s against its 40 s
(test=nack 7,938 to 15,684 cycles).
