.. ---------------------------------------------------------------
.. 031_timeout_below_round_trip.rst  Bench step for a timeout below the round trip
.. ---------------------------------------------------------------

Bench step for a timeout below the round trip
=============================================

Design review R40 had no bench step: a REPLAY_TIMEOUT below the time from a
transfer to its ack, where every gap between two acks ends in an expiry and
each expiry replays flits that the far end already holds. test=replay_timer
now ends with the step "timeout below the round trip". The far end sends one
ack word per 32 flits and acks a partial group after 16 quiet cycles, the
timeout is 20 cycles, and 248 flits go out on queues 0 to 3 at full rate.
The count is not a multiple of 32, so no ack in the middle of the traffic
covers every flit. Once every flit has left, the acks are held, the timer is
turned off, and then the acks are released and the link must go idle with
1,024 free entries.

The step checks that TIMEOUTS, read over AHB, rose by exactly the model's
count of expiries and by at least 5, that NACKS did not change, that the far
end took all 248 flits once and in order with nothing past a gap, and that
every replayed flit was one that the far end already held. The far end model
counts deliveries, repeats and flits past a gap for this and is otherwise
unchanged. The RTL is that of release 1.2 (fb696c4), unchanged.

An ack that arrives while an expiry may already have fired can be judged
either way under the interface's rules. The scoreboard gained a mode, used by
this step alone, in which it keeps both outcomes until the next flit at the
east port that only one of them accepts. Every other step runs with it off,
as before. It still refuses two cases: a further possible expiry before a
meeting is decided, and an ack of every flit in such a window, where the
replay may show no flit at all. The step avoids both by its settings.

Results
-------

``signoff run signoff/ers_slice.toml -j 4 --only lock,design,bench``, then
``--only coverage`` and ``--only mutants``, and ``make bench-random
THREADS=4``, each in its own folder on the working tree with the step:

=========================  ==========================================
Check                      Result
=========================  ==========================================
bench                      16 of 16 items pass, timeout_replay_cycles 6
step                       248 flits, 10 expiries, 223 flits replayed
TIMEOUTS, NACKS            1 to 11, 0 to 0
acks met by an expiry      3, the expiry first in 1
coverage                   99.7% of lines, 99.4% of branches
mutants                    30 of 30, 19 of 20 control (mutant 106, R38)
bench-random               60 runs pass, seeds 2, 7, 9, 10, 14
=========================  ==========================================

From the five random starts the step saw 10 to 12 expiries. The bench's
simulated time rose from 3.25 s to 3.95 s over all runs, against its 40 s.

Bad inputs
----------

Each bad input was put alone into a scratch copy of the project, whose
bench ran only this step after the case's set-up, and every one failed the
run:

=====================================================  ==============================================
Bad input                                              First failing line
=====================================================  ==============================================
RTL: an expiry also counts in NACKS                    NACKS went from 0 to 12 under sparse acks
RTL: TIMEOUTS counts every other expiry                TIMEOUTS rose by 6 under sparse acks, the
                                                       model counted 12 expiries
far end: loses one flit without a nack                 246 flits replayed, the far end received 229
                                                       again and 16 past a gap
far end: takes a held flit as new and rewinds          248 new flits sent and 272 delivered in
                                                       order, far end expects 248, next new is 248
RTL: writing 0 does not turn the timer off             replayed flit 224 with no replay pending
                                                       (the reference model)
=====================================================  ==============================================

The last was caught by the model inside the scoreboard before the step's
own drain checks. In the step-only runs no ack met a possible expiry, so
the scoreboard's two refusals on that path were not reached, and neither the
step's wait limits nor its FREE_ENTRIES read was the first to fire.

Gate level
----------

The release run of 1.2 (run 030) ran its gatesim check before this step
existed. ``signoff run signoff/ers_slice.toml --only gatesim -j 6`` from
34ef72b on run 030's build folder then passed 24 of 24 items in 627 s, with
the step in each of the eight runs of test=latency+replay_timer (the
synthesized and the final netlist, from seeds 1 to 3 and from all ones): 10
expiries and 223 flits replayed in six runs, 12 and 246 in two, and NACKS
unchanged in all.

``.ci/run`` with an empty HOME, on a clean clone of fd14955 with this step
added, passed 8 of 8 steps in 2,186 s, beside the sign-off of run 030.
