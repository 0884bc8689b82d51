.. ---------------------------------------------------------------
.. 039_mutant_survivors.rst  Bench steps for the survivors of draws 4 and 32
.. ---------------------------------------------------------------

Bench steps for the survivors of draws 4 and 32
===============================================

The mutant draws at seeds 4 and 32 were run in run 034 only to place
mutants in the 1.3 change. They left six survivors in units that the change
does not touch. This run ran both draws again on the bench of 3eae9cc, read
each survivor's change, and added the smallest bench step that the
specification and the interface judge and that the mutant fails. No RTL
changed. Every command ran at ``-j 3`` beside run 038.

Survivors and steps
-------------------

Each survivor is listed with the step that now catches it and what the
mutant run printed:

=====  ======  ===================  =========================  ==============================
Draw   Mutant  Change               Run and step               Failure on the mutant
=====  ======  ===================  =========================  ==============================
4      6       ers_meta_store: bit  test=registers, sample     SRTT reads 0x0116a, bound
               12 of the timestamp  behind the release walk,   0x00164 to 0x001aa
               on the second        odd first ack (two trials
               release read port    4,096 cycles apart)
               stuck at 0
4      90      ers_replay_buffer:   test=oversubscribed,       replayed flit 3015 differs
               slice 1, bank 3      replay of the whole        from its first send
               written on the       buffer from each bank
               other channel's
               upper flag
4      100     ers_replay: bit 14   test=full_rate, one flit   replayed flit 20530 is not
               of the replay        lost in each of the first  in the buffer
               pointer's next       four eighths of the
               value stuck at 0     sequence space
               outside a nack
4      110     ers_replay: the      test=nack+replay_samples,  SRTT reads 0x08a0f, the
               mark follows a       acks of replayed entries   model holds 0x09c40
               restart below it     while a restarted replay
                                    stands
32     19      ers_queue: queue 14  test=gating, lowest        queue 14 takes its second
               rate bit 1 inverted  rates (every queue at      grant 157 cycles after its
               in the bucket fill   16 + q units, one-flit     bucket holds a flit
                                    bucket)
32     25      ers_regs: queue 21   test=full_rate, window     Q_GRANTS(21) reads 0x00000f10,
               grant counter bit    on queue NQ - 3, counters  0x00010f10 expected
               16 stuck at 0        at the end of the run
=====  ======  ===================  =========================  ==============================

Mutant 6 adds 4,096 cycles to a sample only when the sampled entry is the
second of a two-entry release step and bit 12 of its grant timestamp is
set. The one earlier step with the walk behind freed 128 entries, an even
count. Mutant 90 overwrites the entry 1,023 sequence numbers back, which is
still held only in a full buffer and shows only when that entry, in bank 3,
is replayed. No earlier replay reached a sequence number of 16,384 or more
(mutant 100), and only queue 0 had passed 65,536 grants (mutant 25).

Results
-------

=========================================  ==========================  ==========================
Check                                      Bench of 3eae9cc            With the new steps
=========================================  ==========================  ==========================
draw at seed 4                             29 of 30, 17 of 20          30 of 30, 20 of 20
draw at seed 32                            28 of 30, 20 of 20          30 of 30, 20 of 20
sign-off's own draw                        30 of 30, 19 of 20          30 of 30, 19 of 20 (106)
bench                                      16 of 16                    16 of 16, 409.6 Gb/s,
                                                                       3, 7 and 6 cycles
coverage                                   99.70%, 99.37%              99.70%, 99.37%
bench-random (seeds 2, 7, 9, 10, 14)       60 of 60 (run 034)          60 of 60
bench cycles over twelve runs              614,864                     630,570
=========================================  ==========================  ==========================

The bench check read 5.43 s of RTL simulation with the new steps. The cycle
budget of test=gating rose from 40,000 to 50,000 and the run takes 35,858.

The gate-level simulation with the new steps ran on run 038's netlists, in
a clone of 69a58f7 whose build folder was run 038's (``signoff run --only
gatesim -j 4``)::

    PASS  gatesim      24 of 24 items passed, 1998 s

Not checked
-----------

Only the grant counters of queues 0 and 21 are driven past 2^16, so the
catch of mutant 25 rests on the draw having placed it in queue 21. Driving
all 24 would take about 1.57 million cycles, more than twice the bench. The
interface's table of meeting cases (section 12) does not name the new steps.
