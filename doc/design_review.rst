.. ---------------------------------------------------------------
.. design_review.rst  Review findings, fixes and their cover
.. ---------------------------------------------------------------

===========================
Picotee-ERS design review
===========================

1 Review
========

The plan was reviewed before design work by three independent reads, each
given only the requirements, the plan and the drafted limits. Each read
worked concrete cases through the plan for one kind of failure: ordinary
operation, limits, errors and mode changes, and the budgets. Findings R1 to
R12 come from that review, and the plan was changed as each row states.
Findings R13 onward were found later, by working cases through the interface
and the protocol models in the same way, and each changed the interface or the
specification as stated. A later change of the architecture is reviewed the
same way and added here.

Severity is serious where the case loses or corrupts flits, stops the link or
misses a limit of the specification, and minor otherwise. The last column
names the testbench run (test=NAME) or flow check that covers the row. No run
has reported a result yet, so every cover is marked planned.

2 Findings
==========

The table lists every finding with its failing case in brief.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - Replay reads were issued only while the two-entry output stage had room
       for every read in flight. A read is in flight for five cycles, so a
       100-flit replay ran at a third of the line rate with the west input
       closed.
     - serious
     - The replay path advances in lockstep on the output stage's enable. An
       SRAM is read only in a cycle in which the path advances, and its output
       holds while the path stands.
     - test=nack (100 replayed flits in 100 cycles), test=workload with
       periodic nacks, planned
   * - R2
     - With mac_flit_ready registered and the enable registered again, two
       flits arrive after a stall, so a two-entry output stage overflows or
       runs two cycles in three (273 Gb/s).
     - serious
     - mac_flit_ready only pops the output stage, and its occupancy register
       alone decides the enable in the same cycle. A registered enable would
       need a third entry.
     - test=backpressure (ready low one cycle in three), test=full_rate,
       planned
   * - R3
     - The free-entry count sat outside the pick loop. Grants in two
       consecutive cycles both saw one free entry, and sequence X+1
       overwrote flit X-1023 before its ack.
     - serious
     - The free-entry count, outstanding total and credits live in the pick
       loop. A grant lowers them in its own cycle.
     - test=oversubscribed with the bench's entry-reuse assertion, pipeline
       model, planned
   * - R4
     - The timestamp was taken at the header stage and the sample at ack
       arrival, leaving 7 cycles out of the window. One queue at full rate
       and srtt 100 reached only 383 Gb/s.
     - serious
     - The timestamp is the grant cycle, carried through the grant FIFO, and
       the sample is taken at release. srtt keeps three fraction bits and the
       window is rounded up.
     - test=one_queue (409.6 Gb/s with a fixed far-end delay), planned
   * - R5
     - srtt of 0, or a product rate x srtt that truncates to zero, made no
       queue eligible. No flit was sent, no ack returned and srtt never
       changed.
     - serious
     - The window limit is at least one flit, and srtt is never below one
       cycle.
     - test=gating (SRTT_INIT 0, and a low-rate queue at the smallest srtt),
       pipeline model deadlock check, planned
   * - R6
     - Sixteen credits carried one flit per cycle only up to a 12-cycle answer
       from the queue manager. At 20 cycles the rate was 0.70 flit per cycle.
     - serious
     - The answer is bounded at 24 cycles, with 32 credits and a 32-entry
       grant FIFO. Three credits are spare (specification, section 3.3).
     - test=workload with the queue manager at its longest answer, planned
   * - R7
     - Two-way muxes in each channel sent 1,024 read wires east over the wall,
       where M6 has about 984 usable tracks before power straps.
     - serious
     - The four-way bank mux is completed in each slice group, so 512 wires
       leave the wall. Buffer write data are taps from the new-flit bus.
     - flow: global route congestion report over the wall, and the worst
       slack of that stage in sign-off timing, planned
   * - R8
     - A core reset alone left the queue manager owing flits to an empty grant
       FIFO and the far end expecting the old sequence, so every later header
       was wrong and nacks fell out of range.
     - serious
     - core_rst_n is the port's reset, and the queue manager and far end are
       reset with it. qm_flit_ready is low while the grant FIFO is empty.
     - test=resets (core reset in mid-traffic, flit offered at edge r + 3),
       planned
   * - R9
     - An AHB write that met a core reset was answered ERROR by the fabric
       side but still performed by the core after its reset ended.
     - serious
     - The core acts only on a request seen rising after its reset ended. A
       request found high then is acknowledged with an error flag and writes
       nothing.
     - test=resets (write 1 ns after core_rst_n falls, response checked
       against the register), planned
   * - R10
     - scan_en was held constant in both modes, so sign-off's check failed and
       the switch from shift to capture was never timed.
     - serious
     - In shift, scan_en is an ordinary input with the 1.25 ns budget. Only
       func holds it low.
     - flow: signoff run --early in both modes, and the shift-mode timing
       report of scan_en to SE paths, planned
   * - R11
     - A 16-bit rate cannot express 1.0, so a full-rate queue with a burst of
       two missed one grant in 65,536 cycles.
     - minor
     - Rates are 17 bits with 16 fraction bits.
     - test=full_rate (rate 1.0, burst 2, over 65,536 cycles), planned
   * - R12
     - The locked cell limit of 100,000 lets a 150,000-cell synthesis pass,
       while the requirements plan about 50,000.
     - minor
     - No change. The 50,000 is an estimate and the lock is a ceiling against
       runaway synthesis. NUM_QUEUES is set from the first synthesis to come
       nearest 50,000.
     - flow: synthesis cell count, reported with its run, planned
   * - R13
     - The far end holds every flit and then receives a corrupted duplicate,
       so it nacks S. The range rule dropped that nack. If the last ack had
       been lost, the window stayed full and the link stopped.
     - serious
     - A nack is in range when (n - A) mod 2^16 <= (S - A) mod 2^16. A nack
       of S acknowledges every flit sent and replays nothing.
     - link model, test=bad_acks (nack of S), planned
   * - R14
     - After R13, a nack of S has a replay end of S - 1, older than its start.
       A controller that computes the length as (end - n) mod 2^16 would
       replay 65,535 entries, most of them released.
     - serious
     - An end older than the start is an empty replay, and new flits go on
       without a pause (specification, section 4.4).
     - test=nack (nack of S with and without flits in the output stage),
       planned
   * - R15
     - The block has no retransmission timer. A lost nack, or a lost last ack
       with the window full, leaves both ends waiting for good.
     - serious
     - The far end repeats its last word when no flit has reached it for a
       round trip. The interface and the integration notes state this as a
       rule for the link partner.
     - link model with and without the repeat, test=bad_acks (lost nack),
       planned
   * - R16
     - With the repeats of R15, an idle healthy link sends repeated acks of
       A - 1, which the range rule counted in PROTO_ERRORS on every repeat.
     - minor
     - A repeated ack of A - 1 changes nothing and is not counted.
     - test=bad_acks, planned
   * - R17
     - A window product held in 11 bits wraps. Rate 1.0 with SRTT_INIT 2048
       gives 0, the limit becomes max(1, 0) = 1, and the queue sends one flit
       per round trip.
     - serious
     - The product is compared untruncated, and the limit saturates above any
       in-flight count.
     - test=one_queue at SRTT_INIT 2048, planned
   * - R18
     - The smoothing step (sample - srtt) / 8 truncated in 16.3 fixed point
       stops up to 7/8 cycle short of a steady sample, so the window is one
       flit short for some round trips.
     - minor
     - The step is rounded away from zero, so a steady sample is reached
       exactly (interface, section 5.3).
     - test=one_queue (SRTT read after a steady delay), planned
   * - R19
     - The 16-bit timestamp wraps. An entry held for 65,536 cycles or more,
       for example behind an 82 us MAC stall, gives a sample too small by a
       multiple of 65,536, and srtt drops until new samples arrive.
     - minor
     - No change. The effect is a smaller window for some round trips after
       such a stall, never a lost flit, and a wider timestamp does not fit the
       one spare metadata bit.
     - not covered, because a 65,536-cycle stall exceeds the testbench's time
       budget
   * - R20
     - A fabric reset in the middle of an AHB write left its outcome open, and
       a second access could start before the first had ended.
     - serious
     - The fabric side's acknowledge resets to busy. The interrupted access is
       performed once or not at all, never twice, and no other register
       changes.
     - test=resets (fabric reset during a write, then an access at fab edge
       r + 2), planned
   * - R21
     - The slave leaves reset two fab edges after fab_rst_n rises. A master on
       the same pin with a faster synchronizer can start a transfer earlier,
       which the slave ignores while its hreadyout is high, so a write is lost
       with an OKAY answer.
     - serious
     - The fabric starts no transfer before fab edge r + 2, stated in the
       interface and the integration notes.
     - test=resets (first access at fab edge r + 2), planned. The rule itself
       rests on the chip.
   * - R22
     - The fabric side sees a core reset only through a synchronizer, so an
       access near either edge of a core reset cannot have one fixed answer.
     - minor
     - A transfer 8 or more fab edges inside the reset gets ERROR, one 8 or
       more after it is answered normally, and a write is performed exactly
       when it is answered OKAY.
     - test=resets, planned
   * - R23
     - Every SRAM input needs 50 ps of hold and a flop gives about 42 ps in the
       FF corner, so 2,848 timed macro inputs each need a hold buffer. The
       plan's size estimate left them out.
     - minor
     - About 3,000 buffers are added to the size estimate and placed in the
       channels next to their macros (specification, section 6).
     - flow: hold timing at FF in sign-off, planned
   * - R24
     - An ack word can name a flit taken at the east port in the same or a
       neighbouring cycle, so the range test depends on the cycle in which S
       is sampled.
     - minor
     - S counts every transfer up to edge m - 2 for a word at edge m, and the
       three edges after are free. A far end cannot answer that soon.
     - test=bad_acks (ack of a flit not yet sent), planned
   * - R25
     - The queue manager could show stale counts while it is still in reset
       after the slice has left its own, and the slice would grant flits that
       do not exist.
     - serious
     - The queue manager shows zero for every queue until it can take grants,
       stated as an interface rule.
     - test=resets with the queue manager model reset by core_rst_n, planned
   * - R26
     - The RTL ties scan_out low, but after stitching each scan_out is the
       last flop of its chain and toggles in functional operation, unlike the
       stated behaviour.
     - minor
     - Scan insertion gates each scan_out with scan_en.
     - flow: scan shift simulation through every chain, and the four-state
       reset simulation, planned

3 Reviewed and consistent
=========================

These cases were worked through and found consistent, so they need no change:

* macro area of 24,719 um2 and 52% utilization at about 355 by 172 um;
* 616 west-edge pins in 88 um against 1,604 M4 and M6 slots, and 121 south
  gate pins in 12 um against 218 M5 and M7 slots;
* 430 to 580 ps of margin at the port registers at SS, and the SRAM read at
  240 ps with its derate;
* sequence wrap at 2^16 against 1,024 entries, since 2^16 is a multiple of
  1,024 and at most 1,024 flits are outstanding;
* the range rule when nothing is outstanding, where after R13 only a nack of S
  is in range and it changes nothing;
* credit return four cycles after the answer, which needs 29 of the 32
  credits at a 24-cycle answer;
* a nack while the output stage holds new flits, which the replay end covers,
  so those flits are sent again rather than lost behind the replay;
* a count of 3 at the queue manager sustaining one grant per cycle on one
  queue, with the grants of the two previous cycles subtracted.
