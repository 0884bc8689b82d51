.. ---------------------------------------------------------------
.. protocol_models.rst  Murphi models of link retry and replay
.. ---------------------------------------------------------------

=============================
Picotee-ERS protocol models
=============================

1 Models
========

The retry protocol of ers_slice is checked by two Murphi models, which rumur
explores exhaustively. ers_link.m holds the messages. A sender with a replay
buffer talks to the far end over an in-order channel that may corrupt any flit
in flight, and the far end answers over a second channel that may lose any
word. The sender follows the ack and nack rules of the interface specification
(section on the ack word) with its range check. ers_pipeline.m holds the slice
itself, one rule firing per core cycle: the pick loop with the free-entry count
inside it, the header stage with its metadata write, the middle station with
its buffer write, the replay controller and its four-stage read pipe (channel
address, SRAM output, read register, east-end station), the release engine,
the two-entry output stage with its enable, and a far end that corrupts any
flit it chooses.

The sizes below are the smallest at which requests meet. Four entries and
sequence numbers modulo 8 let the window wrap the buffer, and two metadata
banks make every release pair meet a replay read.

=====================  ===============  ==================
Parameter              ers_link.m       ers_pipeline.m
=====================  ===============  ==================
Buffer entries         4                4
Sequence space         8                8
Queues                 1                1
Flits in the channel   2                output stage only
Words in the channel   2                1, then ack register and range check
Metadata banks                          2 (entry bit 0)
Replay read stages                      4
Grants outstanding                      2
Window products                         0, 1 and 4 flits
=====================  ===============  ==================

Every model error is an error of the protocol: a word that a correct far end
cannot send, a flit that the far end does not expect, a buffer or metadata
entry read or reserved while another flit owns it, a replayed flit whose data
or header differs from the original, and new flits that leave out of order.
Deadlock detection is on (stuttering). Rumur's liveness checks that from every
reachable state the far end can deliver again, which rules out livelock
without any fairness assumption.

2 Runs
======

Both models are run by make model, which builds into build/model, compiles the
generated C with -O2 -mcx16 and runs each verifier on two threads under a
five-minute limit. Release 1.3 changes both models (decision 7), and make
model runs them as they stand in model/murphi. The table gives the clean runs
of the 1.2 models and of the 1.3 copy (run 034).

================  =======  ==========  ============  ========  =======================
Model             Release  States      Rules fired   Time      Properties
================  =======  ==========  ============  ========  =======================
ers_link.m        1.2      597,824     2,737,344     8 s       6 invariants, 2 liveness
ers_pipeline.m    1.2      2,162,932   11,059,684    87 s      5 invariants, 1 liveness
ers_link.m        1.3      597,824     2,737,344     8 s       6 invariants, 2 liveness
ers_pipeline.m    1.3      2,112,632   10,786,828    95 s      5 invariants, 1 liveness
================  =======  ==========  ============  ========  =======================

A version of ers_pipeline.m with two queues (window products 0 and 4) had
explored 14.4 million states at 300 s without finishing and was cut to one
queue. The three window products are run as separate start states.

3 Decisions
===========

The plan leaves the following open. The models take the choice given here,
and the RTL must follow it.

1. The replay covers every entry from the nacked sequence number up to, not
   including, a register (entered) that holds one past the newest new flit
   written into the output stage. The replay controller acts in the cycle
   after the range check. The new-flit path is frozen from that cycle, so no
   flit enters the output stage in it and entered is final. Flits that are in
   the output stage but not yet transferred are replayed as well and so leave
   twice.
2. A nack during a replay restarts it (pointer set to n, end set to entered),
   also while the first read is still in flight. Replays are never merged.
   Reads already issued still go out.
3. An ack of n during a replay moves the pointer to n+1 when n+1 lies between
   the pointer and the end in sequence order. A pointer equal to the end
   issues no more reads, which is how an ack that overtakes the pointer ends
   the replay.
4. The new-flit path stays frozen until the pointer has reached the end and
   all four read stages are empty. It resumes in the next cycle, so its held
   flits follow the last replayed flit.
5. The release engine may free an entry whose replay read is issued but not
   done. A freed entry is rewritten only by a flit granted later, which cannot
   pass the closed west input before the read stages have drained.
6. The release engine takes up to two entries per cycle, in order. When a
   release read meets that cycle's replay read on a metadata bank, the release
   read and every later one wait. The read result raises the free-entry and
   in-flight counts at the following edge.
7. A nack of S (one past the newest new flit transferred) is in range. It
   acknowledges every flit before S and starts a replay that covers only the
   flits still in the output stage, if any. Acks keep the strict range. From
   release 1.3 a nack of S while nothing is outstanding is dropped, as the
   idle repeat of an ack of A-1 is, since it acknowledges nothing.
8. The far end nacks every corrupted flit, also a replayed one, and repeats its
   newest word (an ack of E-1 or a nack of E, E being the flit it expects)
   while the link is idle. Release 1.2 adds a replay timer, but the timer is
   off after every core reset until software sets it, and the slice depends
   on the repeat while it is off. The models leave the timer out.
9. The round-trip estimate moves by at least one LSB toward the sample: with
   d = 8 x sample - srtt in 16.3 fixed point, srtt increases by (d + 7) / 8
   for d > 0 and decreases by (7 - d) / 8 for d < 0.

4 Findings
==========

The models found the faults below. Each was fixed in the model as stated in
section 3, and the rule is to be carried into the specification.

======  ===============================================================  ==========
Item    Fault                                                            Decision
======  ===============================================================  ==========
F1      A corrupted duplicate after the far end holds every flit makes   7
        it nack S. The strict range check drops that nack, so the ack
        it carries is lost. With a full window no flit is sent again
        and the port stops.
F2      With no replay timer, or with the timer of release 1.2 off, a    8
        lost ack word while the window is full, or a lost nack, stops
        the port for good.
F3      If the new-flit path resumes when the pointer reaches its end,   4
        a held new flit reaches the output stage in the same cycle as
        the first replayed flit still in the read stages.
F4      Without the floor of one flit, a window product of 0 makes no    R5 fix
        queue eligible from reset, and the model deadlocks at once.
F5      With srtt += (d >> 3), a steady sample above srtt is never       9
        reached (it stops up to 7/8 cycle short), so the stated exact
        convergence does not hold.
======  ===============================================================  ==========

The estimator was checked separately, in the first start state of
ers_pipeline.m, for every start value from 1.0 to 128.0 cycles and every sample
from 1 to 128 cycles. It always reaches the sample exactly and never falls
below 1.0.

5 Directed tests
================

Each counterexample becomes a directed run of the testbench. Cycle m is the
cycle after the edge that samples the word at the ack pins, and every run uses
one enabled queue with its rate at 1.0.

======  ====================================================================
Test    Stimulus and expected result
======  ====================================================================
T1      Send sequence numbers 0 to 3 with mac_flit_ready high and no ack.
        Once flit 3 has been transferred and the output stage is empty,
        drive a nack of 4 for one cycle. NACKS rises by one, PROTO_ERRORS
        stays, FREE_ENTRIES returns to its reset value, no replayed flit
        leaves, and the next new flit carries sequence number 4.
T2      Let the far-end model drop the only ack of a full window (rate 1.0,
        srtt small enough that the window is four flits), then repeat its
        newest ack while idle. Grants resume. The repeats of ack(A-1) are
        dropped uncounted, and PROTO_ERRORS keeps its value.
T3      Hold mac_flit_ready low and grant sequence numbers 0 to 3 in four
        consecutive cycles. Raise ready for the one cycle that transfers
        flit 0 and have the far-end model report it corrupted, so that its
        nack of 0 is sampled at the edge that starts cycle 0. Raise ready
        again in cycle 0 only, so that flit 1 leaves while flit 2 stays in
        the output stage and flit 3 is held in the new-flit path. Keep ready
        low through cycle 8, then high. The east port must show 0, 1, 2,
        then 0, 1 and 2 with the replay flag, then 3. A design that resumes
        when the pointer reaches its end lets flit 3 reach the merge while
        replayed flits are still in the read stages.
T4      Repeat T3 and drive the nack of 0 again in cycles 1 and 2, while
        the first read of the replay is in flight. The replay restarts each
        time, the reads already issued still leave, and the scoreboard sees
        every flit from 0 on in order after the last restart.
T5      Send 0 to 3, nack 0, then ack 3 in cycle 2 after the nack, when the
        first read has been issued. Only the reads already issued leave as
        replays, the freeze ends after they drain and the next new flit is 4.
T6      Send 0 to 3, nack 0 and ack 3 so that the release walk over
        entries 0 to 3 overlaps the replay reads of the same entries.
        FREE_ENTRIES returns to its reset value and Q_GRANTS agrees with the
        flits sent.
T7      Set SRTT_INIT to 0 and the queue rate to 0x00001. The queue is
        granted with a window of one flit, and SRTT never reads below 8.
======  ====================================================================

6 What the models leave out
===========================

In ers_pipeline.m the range check is made in the cycle that the ack register
holds the word, so a nack reaches the replay controller one cycle earlier than
in the plan and the first replayed flit is valid at the east pins in cycle 6,
not 7. The order of events is the same. The models leave out the token buckets, the queue manager's counts, the credit
return and the west input's skid register, whose place is taken by a grant
that reaches the header stage whenever the path advances. They check one
queue, so the in-flight count of one queue is never decremented while another
is granted. The round-trip sample and its skip on a replayed entry are not
modelled, and the timestamp field is absent from the metadata. Resets and the
AHB side are outside both models. The pipeline model's far end loses no ack
word and holds at most one word in flight, and only ers_link.m covers lost
words. Sequence numbers are 3 bits wide against 16 in the design, which is
enough because the window never exceeds four entries.
