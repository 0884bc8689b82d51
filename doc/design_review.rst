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
Findings R13 to R26 were found later by working cases through the interface
and the protocol models in the same way. Findings R27 to R31 were found by the
testbench, the macro models and the flow after the RTL was written. Findings
R32 to R35 come from a second plan review, and R36 from a testbench step
written for R34. Each of R32 to R36 is covered by a directed testbench step
that was run on the RTL at f2bcf0b and again on the current RTL. R37 was found
in run 010 by gate-level simulation of the final netlist from random starts
and by the four-state reset check, and R38 is the one survivor of the mutants
check. Findings R40 to R54 come from the review of release 1.2, made the same
way before any run of it. R40 to R46 work cases through the replay timer of
the interface, and R47 to R54 through the build of 1.2 as a functional ECO on
the routed database of release 1.1 (specification, section 9). Findings R55
to R59 cover release 1.3 and were written before any run of it. R55 works
cases through the interface's rule for a nack of S while nothing is
outstanding, and R56 to R59 through a change made in wires alone from the
spare cells of 1.2 (specification, section 9). Finding R60 was found on the
1.3 RTL by two directed cases of the release walk and the replay mark, and
is covered by release 1.4. A later change of the architecture is reviewed
the same way and added here.

Severity is serious where the case loses or corrupts flits, stops the link or
misses a limit of the specification, and minor otherwise. The last column names
the testbench run (test=NAME) or flow run that covers the row, and its status
as measured. The testbench status comes from ``signoff run --only
lock,design,bench,coverage,mutants`` on the testbench of 0c7c0e6 with the RTL
of d8adf03 (NUM_QUEUES 24). All 16 bench items pass, coverage reaches 99.7% of
lines and 99.2% of branches, and the mutants check catches 30 of 30 and 19 of
20. Layout, timing and netlist rows quote run 025, the whole sign-off run of
release 1.1 (257538a, RTL b0ab0d8), and name earlier runs where they give
the history of a fix. On the RTL of b0ab0d8 and the locked testbench, the
same run passes all 16 bench items, covers 99.7% of lines and 99.3% of
branches, and catches the same mutants. The protocol models are those of the Picotee-ERS protocol models
document, whose recorded runs are clean, and they were not run again for
this table. A row marked open has no passing result yet. The rows of release
1.2 quote the bench, coverage and mutants checks on the RTL of fb696c4 with
the testbench of 28d2588 (R40 with the step of run 031), the trials of its
ECO (runs 028 and 029), and run 030, the whole sign-off run of release 1.2
(e4ad804), which closes its layout rows. The rows of release 1.3 quote run
034 (the bench, coverage, mutants and protocol models on the patched RTL),
run 032 (a trial of the change on run 030's database) and run 036, the
whole sign-off run of release 1.3 (2f30017), which closes them.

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
     - test=nack (100 replayed flits in 100 cycles, periodic nacks under
       load): pass
   * - R2
     - With mac_flit_ready registered and the enable registered again, two
       flits arrive after a stall, so a two-entry output stage overflows or
       runs two cycles in three (273 Gb/s).
     - serious
     - mac_flit_ready only pops the output stage, and its occupancy register
       alone decides the enable in the same cycle. A registered enable would
       need a third entry.
     - test=backpressure (ready two cycles in three, random ready, long
       stalls) and test=workload (egress_gbps 409.6): pass
   * - R3
     - The free-entry count sat outside the pick loop. Grants in two
       consecutive cycles both saw one free entry, and sequence X+1
       overwrote flit X-1023 before its ack.
     - serious
     - The free-entry count, outstanding total and credits live in the pick
       loop. A grant lowers them in its own cycle.
     - test=oversubscribed with the entry-reuse assertion, pipeline model at
       four entries: pass
   * - R4
     - The timestamp was taken at the header stage and the sample at ack
       arrival, leaving 7 cycles out of the window. One queue at full rate
       and srtt 100 reached only 383 Gb/s.
     - serious
     - The timestamp is the grant cycle, carried through the grant FIFO, and
       the sample is taken at release. srtt keeps three fraction bits and the
       window is rounded up.
     - test=one_queue (one queue at the line rate with a fixed far-end
       delay): pass
   * - R5
     - srtt of 0, or a product rate x srtt that truncates to zero, made no
       queue eligible. No flit was sent, no ack returned and srtt never
       changed.
     - serious
     - The window limit is at least one flit, and srtt is never below one
       cycle.
     - test=gating (srtt zero, low rates at srtt 1 and 400), pipeline model
       deadlock check: pass
   * - R6
     - Sixteen credits carried one flit per cycle only up to a 12-cycle answer
       from the queue manager. At 20 cycles the rate was 0.70 flit per cycle.
     - serious
     - The answer is bounded at 24 cycles, with 32 credits and a 32-entry
       grant FIFO. Four credits are spare (specification, section 3.3).
     - test=one_queue (queue manager answering at its 24-cycle limit, line
       rate reached): pass
   * - R7
     - Two-way muxes in each channel sent 1,024 read wires east over the wall,
       where M6 has about 984 usable tracks before power straps.
     - serious
     - The four-way bank mux is completed in each slice group, so 512 wires
       leave the wall. Buffer write data are taps from the new-flit bus.
     - global route of runs 007 and 010: no overflow, M6 over the wall at
       407 and 381 of 984 tracks. Run 025: no overflow, M6 over the wall at
       a peak of 367 of 984 tracks, and the replay-read stages meet setup at
       +506.2 ps at SS and hold at +9.5 ps at FF on the sign-off extraction
       (Picotee-ERS bus plan, sections 1 and 4): pass
   * - R8
     - A core reset alone left the queue manager owing flits to an empty grant
       FIFO and the far end expecting the old sequence, so every later header
       was wrong and nacks fell out of range.
     - serious
     - core_rst_n is the port's reset, and the queue manager and far end are
       reset with it. qm_flit_ready is low while the grant FIFO is empty.
     - test=resets (core reset in mid-traffic, flit offered at edge r + 3):
       pass
   * - R9
     - An AHB write that met a core reset was answered ERROR by the fabric
       side but still performed by the core after its reset ended.
     - serious
     - The core acts only on a request seen rising after its reset ended. A
       request found high then is acknowledged with an error flag and writes
       nothing.
     - test=resets (core reset shortly before a write and a read, response
       checked against the register): pass
   * - R10
     - scan_en was held constant in both modes, so sign-off's check failed and
       the switch from shift to capture was never timed.
     - serious
     - In shift, scan_en is an ordinary input with the 1.25 ns budget. Only
       func holds it low.
     - signoff run --early on the placed database of run 003 (sdc,
       constrained and exceptions pass, shift setup WNS +1,154.6 ps), and the
       whole sign-off run of run 025 in both modes: sdc, constrained and
       exceptions pass, shift setup at SS +1,196.6 ps: pass
   * - R11
     - A 16-bit rate cannot express 1.0, so a full-rate queue with a burst of
       two missed one grant in 65,536 cycles.
     - minor
     - Rates are 17 bits with 16 fraction bits.
     - test=full_rate (rate 1.0, burst 2, over 65,536 cycles): pass
   * - R12
     - The locked cell limit of 100,000 lets a 150,000-cell synthesis pass,
       while the requirements plan about 50,000.
     - minor
     - No change. The 50,000 is an estimate and the lock is a ceiling against
       runaway synthesis. NUM_QUEUES is set from the first synthesis to come
       nearest 50,000.
     - run 001: 50,010 logic cells at 24 queues against 42,365 at 16, so
       NUM_QUEUES is 24. Run 003: 49,907 logic cells and 53,069 cells: done
   * - R13
     - The far end holds every flit and then receives a corrupted duplicate,
       so it nacks S. The range rule dropped that nack. If the last ack had
       been lost, the window stayed full and the link stopped.
     - serious
     - A nack is in range when (n - A) mod 2^16 <= (S - A) mod 2^16. A nack
       of S acknowledges every flit sent and replays nothing.
     - link model, test=bad_acks and test=nack (nack of S): link model
       clean, both runs pass
   * - R14
     - After R13, a nack of S has a replay end of S - 1, older than its start.
       A controller that computes the length as (end - n) mod 2^16 would
       replay 65,535 entries, most of them released.
     - serious
     - An end older than the start is an empty replay, and new flits go on
       without a pause (specification, section 4.4).
     - test=nack (nack of S with the output stage empty and full): pass
   * - R15
     - Releases 1.0 and 1.1 have no retransmission timer. A lost nack, or a
       lost last ack with the window full, leaves both ends waiting for good.
     - serious
     - Release 1.2 answers it with a replay timer, which replays from A when
       no in-range word has come for REPLAY_TIMEOUT cycles with flits
       outstanding (interface, section 6.3). The timer is off after every
       core reset until software sets it, and while it is off the far end
       must still repeat its last word when no flit has reached it for a
       round trip (R45). The interface and the integration notes state both
       rules for the link partner.
     - link model with and without the repeat, test=bad_acks (lost nack,
       lost ack with the window full, lost last ack): pass on 1.1. The timer
       is left out of the link model and covered by test=replay_timer, whose
       steps are those of the interface, section 12: pass on the RTL of fb696c4 with the testbench of 28d2588
   * - R16
     - With the repeats of R15, an idle healthy link sends repeated acks of
       A - 1, which the range rule counted in PROTO_ERRORS on every repeat.
     - minor
     - A repeated ack of A - 1 changes nothing and is not counted.
     - test=bad_acks: pass
   * - R17
     - A window product held in 11 bits wraps. Rate 1.0 with SRTT_INIT 2048
       gives 0, the limit becomes max(1, 0) = 1, and the queue sends one flit
       per round trip.
     - serious
     - The product is compared untruncated, and the limit saturates above any
       in-flight count.
     - test=one_queue at SRTT_INIT 2048 (every entry in use): pass
   * - R18
     - The smoothing step (sample - srtt) / 8 truncated in 16.3 fixed point
       stops up to 7/8 cycle short of a steady sample, so the window is one
       flit short for some round trips.
     - minor
     - The step is rounded away from zero, so a steady sample is reached
       exactly (interface, section 5.3).
     - test=one_queue (SRTT read after a steady delay): pass
   * - R19
     - The 16-bit timestamp wraps. An entry held for 65,536 cycles or more,
       for example behind an 82 us MAC stall, gives a sample too small by a
       multiple of 65,536, and srtt drops until new samples arrive.
     - minor
     - No change. The effect is a smaller window for some round trips after
       such a stall, never a lost flit, and a wider timestamp does not fit the
       one spare metadata bit.
     - test=timestamp_wrap, run after test=one_queue in one bench run: 25
       overlapping holds of 2,600 to 3,182 cycles over 70,592 cycles, so one
       of them spans the wrap wherever it falls, then a MAC stall that holds
       one flit for 65,936 cycles. SRTT is checked against the model after
       every sample, and queue 1's window at rate 1/128 after each step.
       SRTT falls from 0x06BD7 to 0x06005 on the sample of about 425 cycles,
       and the window from 31 to 25 flits. The run takes 0.7 s: pass
   * - R20
     - A fabric reset in the middle of an AHB write left its outcome open, and
       a second access could start before the first had ended.
     - serious
     - The fabric side's acknowledge resets to busy. The interrupted access is
       performed once or not at all, never twice, and no other register
       changes.
     - test=resets (fabric reset swept across a write at two core clock
       ratios, then an access at fab edge r + 2): pass
   * - R21
     - The slave leaves reset two fab edges after fab_rst_n rises. A master on
       the same pin with a faster synchronizer can start a transfer earlier,
       which the slave ignores while its hreadyout is high, so a write is lost
       with an OKAY answer.
     - serious
     - The fabric starts no transfer before fab edge r + 2, stated in the
       interface and the integration notes.
     - test=resets (first access at fab edge r + 2): pass. The rule itself
       rests on the chip.
   * - R22
     - The fabric side sees a core reset only through a synchronizer, so an
       access near either edge of a core reset cannot have one fixed answer.
     - minor
     - A transfer 8 or more fab edges inside the reset gets ERROR, one 8 or
       more after it is answered normally, and a write is performed exactly
       when it is answered OKAY.
     - test=resets (transfer inside a long core reset, resets near a
       transfer): pass
   * - R23
     - Every SRAM input needs 50 ps of hold and a flop gives about 42 ps in the
       FF corner, so 2,848 timed macro inputs each need a hold buffer. The
       plan's size estimate left them out.
     - minor
     - About 3,000 buffers are added to the size estimate and placed in the
       channels next to their macros (specification, section 6).
     - run 007: the clock tree took 7,632 hold buffers, far above the
       estimate. Counted in the databases (run 017's record), the clock tree
       left 8,985 hold cells in run 015 and 6,279 in run 016, of which 3,793
       and 1,019 feed macro inputs. Release 1.0 (runs 018 and 020) ended
       with 7,716 hold cells, 759 of them on macro inputs. In run 025 the
       final layout holds 2,660 hold cells (270.7 um2), 594 of them on macro
       inputs, and hold is met at sign-off at +2.2 ps at FF in func and
       shift. The total is now below the estimate of about 3,000: pass
   * - R24
     - An ack word can name a flit taken at the east port in the same or a
       neighbouring cycle, so the range test depends on the cycle in which S
       is sampled.
     - minor
     - S counts every transfer up to edge m - 2 for a word at edge m, and the
       three edges after are free. A far end cannot answer that soon.
     - test=bad_acks (boundaries, ack of a flit not yet sent): pass
   * - R25
     - The queue manager could show stale counts while it is still in reset
       after the slice has left its own, and the slice would grant flits that
       do not exist.
     - serious
     - The queue manager shows zero for every queue until it can take grants,
       stated as an interface rule.
     - test=resets with the queue manager model reset by core_rst_n: pass
   * - R26
     - The RTL ties scan_out low, but after stitching each scan_out is the
       last flop of its chain and toggles in functional operation, unlike the
       stated behaviour.
     - minor
     - Scan insertion gates each scan_out with scan_en.
     - scan shift simulation on the scan-inserted and final netlists of run
       025: pass. ``scripts/xcheck`` on the final netlist of run 025, run by
       hand, finds all 16 scan_out bits and the other control outputs known
       after reset: pass
   * - R27
     - The credit of a flit returned when the flit left the west input
       register. During a replay that register stands with two flits, so
       their credits stay away and grants stop at 30 outstanding, where the
       interface allows 32.
     - minor
     - The grant FIFO pops and the credit returns at the take at the west
       port, and the grant's queue and timestamp travel with the flit through
       the input slots (e86434f).
     - test=nack (credits during a loaded replay, 32 outstanding): pass
   * - R28
     - The plan let an SRAM output hold while the replay path stands. The
       kit's model of fakeram_256x128 drives unknown data in a cycle without
       ce, so a replayed flit that waits through a MAC stall is corrupt.
     - serious
     - While the path stands, each replay-buffer SRAM reads again the row
       that its output shows. New flits are frozen during a replay, so that
       read never meets a write (specification, section 4.4).
     - test=backpressure (short replays under stalls), test=replay_overlap
       (T3 and T4, stalls during a replay): pass
   * - R29
     - The SI setup arc of SDFH does not depend on SE. With scan_in timed on
       core_clk at its 1.25 ns budget in func, every scan_in to SI path
       missed setup by about 300 ps on a trial placement.
     - minor
     - In func, scan_in is held low by case analysis, with the reason that
       scan_en is held low there too. Shift times these paths at 10 ns.
     - signoff run --early on the placed database of run 003 (sdc,
       constrained), and the whole sign-off run of run 025, where both pass
       and setup in func meets at +32.4 ps at SS: pass
   * - R30
     - In shift both clock pins carry the tester clock. The constraints
       assume both in phase from one source, so a chain may cross from
       fab_clk to core_clk through one lockup latch and the AHB crossing
       flops are timed between the two. Skew between two tester sources
       would break both.
     - minor
     - The integration notes require both clock pins to be driven in phase
       from one tester source in shift. A shift hold pass repairs the
       in-phase paths.
     - whole sign-off run of run 025: hold in shift at FF +2.2 ps (-15.4 ps
       in run 010, -36.4 ps in run 009). The in-phase assumption itself is
       not covered by a run: pass for the repair, open for the assumption
   * - R31
     - The bump columns stand every 25 um with alternating nets, while the
       M9 mesh has a strap of each net every 21.6 um. The VDD bump column at
       x = 25 um lies 2 um from a VSS strap and 7 um from the nearest VDD
       strap, so not every bump site lands on a strap of its own net as the
       integration notes state.
     - minor
     - Fixed. The M9 straps alternate every 25/3 um starting with VDD at
       25/3 um, so every bump column lies on a strap of its own net, and the
       static IR analysis feeds each rail at its 14 bump sites. That analysis
       then read 14.6% on VDD, so the M9 straps now alternate every 25/7 um
       and the M8 straps lie under the bump rows (specification, section 11).
     - floorplan check (bump sites, 28 checked, 0 off their straps on the
       new grid, 22 on the old one; bad input floorplan_bump_off_strap).
       Static IR drop fed at the bump sites: VDD 14.61% and VSS 8.42% in run
       009, VDD 4.41% and VSS 5.17% on the denser mesh in the whole
       sign-off run of run 010, and VDD 2.01% and VSS 2.92% in the whole
       sign-off run of run 025, against 3%: pass
   * - R32
     - A nack of N+100 with 120 entries held makes the release engine walk
       N to N+99 at two per cycle while the replay reads N+100 onward. If a
       MAC stall stands the replay path and a release read reaches the
       metadata bank whose output still serves the read register, the flit
       leaves with the header of another entry of that bank.
     - serious
     - Already handled. The release engine keeps off the banks of replay
       pipe stages 2 and 3, so a standing read register keeps its bank
       output. With stage 3 taken out of the blocked banks the step fails at
       a 2-cycle stall 7 cycles after the nack, where flit 4051 leaves in
       place of 4139 ("data of replayed flit 4051 differ from the first
       send").
     - test=replay_overlap, steps "MAC stall of L cycles D cycles after a
       nack, release walk behind" (L of 2, 4 and 7, D from 3 to 12): pass at
       f2bcf0b and on the current RTL
   * - R33
     - The far end may acknowledge cumulatively. With one ack per 32 flits
       the named entry's round trip is up to 31 cycles shorter than the time
       the oldest released entry held its place, and a window of srtt
       entries holds one queue at rate 1.0 below the line rate.
     - serious
     - Fixed in RTL commit 8c7e4fc. The sample is taken from the oldest
       entry that the ack releases, and none when that entry was read for a
       replay (interface, section 5.3). The testbench bounds SRTT by the
       same rule.
     - test=full_rate, step "coalesced acks" (one ack per 32 flits, flushed
       after 16 quiet cycles, 2,000 cycles measured after 1,500 to settle):
       327.7 Gb/s at f2bcf0b, and 409.6 Gb/s with SRTT inside its bounds on
       the current RTL.
       test=registers, step "srtt samples" (one ack for ten entries, the
       oldest granted 100 cycles before the named one): SRTT 0x000b8 against
       bounds of 0x0011d to 0x00128 at f2bcf0b, pass on the current RTL.
       test=registers, step "sample behind the release walk" (one ack for
       128 held entries, then one for the next two, whose oldest entry the
       walk reaches about 55 cycles after that ack): SRTT 0x00155 within
       0x0014f to 0x00193 on the current RTL. A sample counted from the
       ack's arrival reads 0x00121 and fails
   * - R34
     - A fabric reset can fall at any edge from the address phase of a
       Q_RATE write on a busy queue to its answer. If it changed the held
       copy of the crossing while the core could still take it, the core
       would write a mix of two accesses or another register.
     - serious
     - Already handled. The held copy changes only when a request is
       raised, which the bridge asserts in RTL simulation since ef7760b.
     - test=resets, steps "fabric reset K edges after the address phase of
       a Q_RATE(2) write" (K from 0 to the write's wait states plus 2, which
       is 0 to 9, with every queue's RATE, BURST and ENABLE and SRTT_INIT
       read back after each): pass at f2bcf0b and on the current RTL
   * - R35
     - A transfer taken at fab edge r or r + 1 meets the slave still in
       reset. The slave ignored it with ahb_hreadyout high, so a write was
       answered OKAY without being performed and a read returned zero with
       OKAY.
     - serious
     - Fixed in RTL commit 8c7e4fc, where such a transfer waited with
       ahb_hreadyout low until the reset ended and then got ERROR. Since
       d8adf03 (R37) it gets the two-cycle ERROR response at once
       (interface, sections 11.4 and 12).
     - test=resets, steps "write taken at fabric edge r+K" and "read taken
       at fabric edge r+K" (K of 0, 1 and 2): at f2bcf0b the run fails with
       "write taken at fab edge r+0, in the fabric reset, got OKAY". On the
       current RTL r and r + 1 get ERROR with Q_BURST(6) unchanged, and
       r + 2 is answered normally: pass
   * - R36
     - A write is raised, the core is reset, and a fabric reset then drops
       the request. The core leaves reset with the old request still in its
       synchronizer and answers it with the error flag, while the fabric
       side has taken a new write and raised it. The late answer closes the
       new write with ERROR, and the core then performs that write.
     - serious
     - Fixed in RTL commit 54197cc. The core side answers no request that it
       saw before it was armed again after its reset, and the fabric side
       raises a new request only when it sees the core armed, answering a
       waiting transfer ERROR itself when the core is not (interface,
       section 11.3).
     - test=resets, step "write cut by a fabric reset inside a core reset"
       at core periods of 1.25, 4.5 and 6.25 ns: at ef7760b the 6.25 ns case
       fails with "Q_BURST(7) reads 63 after a write of 63 near both resets
       answered ERROR"; pass with the fix
   * - R37
     - The bridge kept the state FAB_EARLY through the fabric reset to
       remember a transfer taken in it, with ahb_hreadyout low in that
       state. From a power-up value of FAB_EARLY the slave held
       ahb_hreadyout low through the whole fabric reset, although no
       transfer had been taken. In run 010 the final netlist failed every
       run from random starts seed1 and seed2 at cycle 15 with ahb_hreadyout
       low in the fabric reset, and the four-state reset check found
       ahb_hreadyout and ahb_hresp unknown in cycles 8 and 9.
     - minor
     - Fixed in RTL commit d8adf03. A transfer taken in the fabric reset gets
       the two-cycle ERROR response at once and is not performed. In reset
       the state follows the registered response, not its own old value, so
       ahb_hreadyout and ahb_hresp are known after edge f + 3 whatever the
       power-up state (interface, section 11.4).
     - test=resets. Its fabric reset monitor judges every fabric reset, the
       power-up one included, from edge f + 4. The step "write and read
       inside a long fabric reset" holds the pin low for 16 edges, takes a
       write at f + 5 and a read at f + 9 from a master on its own reset,
       and checks the ERROR at once, idle outputs up to r + 2 and Q_BURST(6)
       unchanged. With the bridge of 6c93281 the run fails in that step with
       "fabric reset at fab edge f+6 in step 'write and read inside a long
       fabric reset': hreadyout 0 hresp 0 hrdata 0x00000000, expected 0 1
       0", and with the monitor taken out the step's own check reports
       "write taken at fab edge f+5 of a fabric reset got ERROR after 14 wait
       states, with the pin high". From random RTL starts (Verilator seeds 29
       and 30) the old bridge fails at edge f + 4 of the power-up reset. Pass
       on d8adf03. On the synthesized netlist of d8adf03 gatesim passes every
       run from seed1, seed2, seed3 and all ones, and the four-state reset
       check passes, where the synthesized netlist of 6c93281 gives 14
       unknown samples of ahb_hreadyout and ahb_hresp. Run 025 (RTL b0ab0d8):
       gatesim passes all 24 items on the synthesized and final netlists:
       pass
   * - R38
     - Mutant 106 of the mutants check, '!ack_sync' stuck at 1 in the
       bridge's handshake_idle term, survives every run, so no run shows
       whether the term is needed.
     - minor
     - No change, because the mutant is equivalent while every synchronizer
       takes a new input at its first edge. ack_copy is ack_sync one
       fab edge late and is set in a fabric reset, so the mutant differs
       only in the first cycle of a rise of ack_sync, and req is still high
       in that cycle. req falls only at an edge that sees ack_sync high or
       core_ready low. The core raises ack only for a request that it took
       while armed, and a core reset clears ack and armed at the same core
       edge. Both reach the fabric through equal synchronizers, so a rise of
       ack that the fabric sees arrives before the fall of armed. The
       mutants check cannot prove this, because it cuts out the
       synchronizers and takes their outputs as free inputs.
     - mutants check on the testbench of 0c7c0e6: survives all 12 runs. The
       assertion ``$rose(ack_sync) |-> req``, bound into the bridge in a
       simulation outside the bench because the bench may not reach inside
       the design, holds in all 12 runs on d8adf03. On the bridge without
       the fix of 54197cc it fails in test=resets, in the step "write cut by
       a fabric reset -7.50 ns after a core reset, next write 1 edges after
       it, core period 1.25 ns". The assertion stands in the bridge RTL as
       ack_rises_under_request since e0bbf09, and the bench of run 025 passes
       with it. make prove-bridge, a CI step, proves the mutant equivalent
       in 29 to 39 s. It joins the bridge and its mutant copy in a miter with the
       synchronizers in, as two flops each, and abc pdr proves that every
       output agrees in every cycle. The proof starts with every flop at
       zero and both resets high. It assumes that each reset changes only at
       an edge of its own clock and is seen by at least four of those edges,
       and that every fab_clk period holds exactly two core_clk edges. Plain
       k-induction does not close, because steps without a clock edge
       repeat any state. With resets shorter than four edges, or with the
       clock ratio left free, the tool finds a difference. The same term
       stuck at 0 must fail, and it fails with a counterexample. A
       synchronizer that takes an input one edge late is not covered: pass
   * - R39
     - A synchronizer may take a changed input one edge late when the source
       edge falls just before the sampling edge. With ers_sync replaced by a
       model that may do so, the same choice in both copies, the equivalence
       of R38 fails at step 49. The request rises just before a core edge and
       is seen one edge late, the core arms after its reset and performs an
       access whose request the fabric side had already dropped in a fabric
       reset, and its acknowledge reaches the fabric with req low. The
       '!ack_sync' term then blocks that stale acknowledge, which mutant 106
       would answer on the next transfer. The unmutated bridge still performs
       the dropped access on the core side.
     - minor
     - Open. No change has been made. The bench has no way to make a
       synchronizer resolve late, and the model of the proof is kept outside
       the repository, so no run in the project shows the case.
     - The formal model with a late synchronizer, run once outside make:
       open
   * - R40
     - REPLAY_TIMEOUT is set below the time from a transfer to its ack. With a
       far end that acknowledges once per 32 flits (R33) and a timeout of 20
       cycles, every gap between two acks ends in an expiry. Each expiry closes
       the west input and replays from A, sending again flits that the far end
       already holds, so the useful rate falls below the line rate.
     - minor
     - No change. The replays are correct, and the entries that they replay
       give no round-trip sample (R46), so srtt is not disturbed as well. The
       interface tells software to set the timeout above the longest round trip
       plus the far end's longest delay before an ack (interface, section 6.3).
     - test=replay_timer, step "timeout below the round trip" (one ack per
       32 flits, flushed after 16 quiet cycles, REPLAY_TIMEOUT 20, 248 flits
       on four queues at rate 1.0): 10 expiries and 223 flits sent again,
       every flit delivered once and in order at the far end, TIMEOUTS up by
       the 10 expiries of the model, NACKS unchanged, and the link idle with
       1,024 free entries once the timer is off and the last ack has come.
       Three acks met a possible expiry, and the scoreboard took each both
       ways until the flits that followed showed the order, which was the
       expiry first in one of them. From five random starts (bench-random)
       the step sees 10 to 12 expiries: pass on the RTL of fb696c4
   * - R41
     - The count restarts when the last read of a replay has entered the output
       stage, where up to two replayed flits can still wait. If the MAC then
       stalls for longer than REPLAY_TIMEOUT while entries are still
       unacknowledged, as after a lost nack, the timer expires before those
       flits have left. The second replay starts from A, so the waiting flits
       leave and are then sent again.
     - minor
     - No change, because every flit that leaves is correct and the cost is one
       more replay for each such stall. A stall alone makes no expiry while the
       far end answers the flits taken before it. The interface's row for the
       timer during a replay says so.
     - test=replay_timer, steps "replay longer than the timeout" and "expiry
       with the output stage full": pass on the RTL of fb696c4 with the testbench of 28d2588
   * - R42
     - An expiry and an in-range ack of n fall in the same cycle. If the result
       register took the expiry as a nack of A while the range check still
       moved A past n, the release engine would never walk the entries from A
       to n, and they would stay allocated for good. Taking both would replay
       entries that the ack had just freed.
     - serious
     - Already handled. The expiry is taken only in a cycle in which the ack
       pin register holds no word, so a word of any kind puts it off by a
       cycle. An in-range word then restarts the count, and an out-of-range
       word or a repeat of A-1 lets the expiry follow one cycle later, with
       the protocol error counted through its own register (interface,
       sections 6.3 and 12).
     - test=replay_timer, steps "expiry meets an in-range ack" and "expiry
       meets an out-of-range word": pass on the RTL of fb696c4 with the testbench of 28d2588
   * - R43
     - REPLAY_TIMEOUT is lowered from 1,000 to 100 while the count stands at
       500. A timer that only compared for equality would pass 99, wrap at 2^16
       and expire 65,135 cycles later (81 us), and with a lost ack the link
       would stand that long. A write in the cycle of an expiry also needs an
       outcome that a testbench can check.
     - serious
     - Every write holds the count at 0 for one cycle, whatever the value, so a
       new value always counts from 0. A write that meets an expiry may act
       after it, when the expiry on the old value goes ahead, or before it,
       when the count restarts. Both are allowed, and the written value is kept
       in either case (interface, section 12).
     - test=replay_timer, step "write in the expiry cycle", with writes spread
       over the cycles around the expiry (both outcomes seen): pass on
       the RTL of fb696c4 with the testbench of 28d2588
   * - R44
     - A fabric reset cuts a REPLAY_TIMEOUT write, which is then performed once
       or not at all, and the master cannot tell which from its answer. When it
       is performed the count restarts and the new value acts, so the expiry
       edge depends on an outcome that the master cannot see, and a testbench
       that predicts one edge rejects a correct design. A core reset can also
       fall between an expiry and its first replayed flit.
     - minor
     - Already handled. The testbench accepts the expiry of either outcome, and
       the value read back after the fabric reset tells which one acts from
       then on. The core domain runs on through a fabric reset. Every flop of
       the timer, of the range result register and of the two new registers
       resets with the core, and S = A = 0 then holds the count, so no expiry
       outlives a core reset (interface, sections 11.2 and 11.4).
     - test=replay_timer, steps "core reset while counting" and "fabric reset
       while counting": pass on the RTL of fb696c4 with the testbench of 28d2588
   * - R45
     - Software sets REPLAY_TIMEOUT once after power-up. A core reset alone
       returns it to 0, and the fabric side may see that reset only as ERROR
       answers while it lasts (interface, section 11.3). The link then runs
       without the timer, and a lost last ack with the window full stops it as
       in R15 unless the far end repeats its last word.
     - serious
     - No change in the RTL, because the reset value keeps 1.2 behaving as 1.1
       for software that does not know the timer. The far end keeps the repeat
       of R15 while the timer is off (interface, section 5.2), and the
       integration notes ask the chip's software to write REPLAY_TIMEOUT again
       after every core reset.
     - test=replay_timer, step "core reset while counting" (REPLAY_TIMEOUT
       reads 0 and no expiry follows), and test=bad_acks for the repeat with
       the timer off: pass on the RTL of fb696c4 with the testbench of 28d2588
   * - R46
     - A last ack is lost with srtt at 300 cycles and REPLAY_TIMEOUT at 2,000.
       The expiry replays from A, and the far end's ack of the replayed flits
       releases entries granted about 2,300 cycles earlier. Taken as a sample,
       it would raise srtt by (2,300 - 300) / 8 = 250 cycles, and every window
       by over 80%, for several round trips.
     - minor
     - Already handled. The expiry enters as a nack of A, so its reads set the
       replay mark, and no sample is taken from an entry read for a replay
       (interface, section 5.3). An ack that arrives before the first read is
       issued, during a MAC stall, still gives its sample, which is then a true
       one.
     - test=replay_timer, step "lost last ack" (SRTT keeps the value loaded
       through SRTT_INIT after the timer's replay is acknowledged): pass on
       the RTL of fb696c4 with the testbench of 28d2588
   * - R47
     - The timer reads the replay controller's freeze register, which also
       gates the advance enable of the new-flit path, the 355 um stage from the
       output stage's occupancy to the clock gates of every station
       (specification, section 6). It also reads the registered S and A, the
       ack pin register's valid flag and the result register. Each tap adds a pin and a wire branch to a 1.1 net. The
       ECO repairs only new paths, so a 1.1 path slowed by such a load gets no
       repair, and 1.1 met hold at FF by only +2.2 ps. On the new side, the
       expiry adds gates between the range check and the 18 result-register
       flops that it now selects, and the REPLAY_TIMEOUT nets cross the band
       from ers_regs to the timer. A first form of the timer, which took the
       in-range result of the range check into the expiry, read -324.3 ps of
       setup at SS at the result register under the placement estimate of the
       patched 1.1 layout (run 028).
     - serious
     - The timer reads register outputs alone, and the expiry waits for a
       cycle without a word on the pin register rather than for the range
       result, so the range check keeps its 1.1 path and the expiry gates the
       result register from registers. Under the same estimate the patched
       netlist with that timer reads -26.2 ps of setup at reg_rdata, whose read
       select now passes the patch's mux, and at least +126.7 ps at every other
       new or changed endpoint (run 028). The estimate is pessimistic there: a
       1.1 path through the reset tree reads -44.9 ps under it and passed at
       sign-off in run 025. The patch cells that read a 1.1 net are placed at the centre
       of their connections, so each 1.1 net gains about one pin load. New paths
       are repaired with every net among 1.1 cells alone held (dont_touch) and
       the 1.1 cells kept at their size, then swapped for threshold. Sign-off
       times every path, so a 1.1 path made slower shows there.
     - the sign-off's slack check on the ECO database in func and shift at
       every corner: open. On run 028's routed trial setup passes after the
       swap stage, from -57.68 ps before it. The worst path then ran through
       the reset tree to u_regs.grants, a 1.1 path: the patch reads the reset
       at the QN net of the reset register, the tree's root, which gained a
       load and was routed again. In run 029 the patch reads the reset
       behind a buffer of its own on the tree net nearest the changed
       registers (FLW-0149, seen to fail in tests/cases), and the whole
       sign-off run of that trial passed slack in both modes at every
       corner: setup +4.3 ps at SS on the register read (reg_addr[2] through
       the 1.1 read select and the patch's mux to reg_rdata[9]), hold +2.1
       ps at FF on a 1.1 path, as in run 025. The swap stage then stopped at
       its 2 ps target; with 30 ps, now the target, the same database read
       +31.2 ps of setup and +2.1 ps of hold in a whole sign-off run. In run
       030, the release run of 1.2, slack passes in both modes at every
       corner: setup +31.2 ps at SS on reg_addr[2] to reg_rdata[3], hold +2.1
       ps at FF: pass
   * - R48
     - The RTL adds 67 flops: 16 in the count, 50 in ers_regs and the expiry
       flag in ers_ack. The tree is not built again and no 1.1 cell moves, so
       each must hang on an existing leaf buffer. The timer stands beside the
       ack pin register, whose leaves also drive port registers. A leaf that
       gains several flops and their wire is slower, and every 1.1 sink on it
       arrives later. In run 025 the port registers stand up to 37.8 ps from
       the mean at SS against a limit of 62.5 ps, clock slew reads 32.3 ps at
       TT against 60 ps, and hold at FF is met by +2.2 ps on paths that the ECO
       will not repair.
     - serious
     - A new flop goes with the leaf of the nearest 1.1 flop on the ungated
       core_clk tree. Up to three join that leaf. A larger group gets a leaf
       buffer of its own, of the sibling leaf's master, fed from the sibling's
       parent net and placed among its flops, with at most 12 flops each, so
       no 1.1 leaf gains more than three sinks. In run 028 eight new leaf
       buffers took 59 of the 67 flops, and five 1.1 leaves took one to
       three each.
     - scripts/clock_report.tcl on the ECO's final database, and signoff's
       clocks check (port registers within 62.5 ps of the mean, clock slew
       within 60 ps at TT) with hold at FF: the clocks check passes on run
       028's routed trial (16 of 16), but its hold misses (R49). On run
       029's trial, with nine new leaf buffers, clocks passes (port skew 35.4
       ps at SS, clock slew 32.3 ps at TT) and so does hold (+2.1 ps at FF).
       Run 030 reads the same figures: pass
   * - R49
     - The flow's chain check fails when chain lengths differ by more than 2
       flops (FLW-0111), and the 1.1 chains hold 664 or 665. Stitched into the
       nearest chain at its nearest link, the 50 new flops of ers_regs, placed
       near their loads, fall into one or two chains, and the 16 of the count
       into the chain through the ack register. One chain then grows by up to
       50 flops, which fails the check and lengthens the scan load by as many
       shift cycles.
     - minor
     - Each chain takes 4 or 5 of the 67 new flops, so the spread stays within
       2. A flop goes into the nearest chain that still has room under this
       rule, at the nearest point of that chain. Every new flop is on core_clk,
       so none goes ahead of the lockup latch of the chain that crosses
       domains. The longer scan wires are timed in shift at 10 ns.
     - the chain check of scan_order.tcl (FLW-0110 to FLW-0117) on the ECO's
       chain list and netlist: pass in run 028, with chains of 668 to 670
       flops and 3,230.9 um of scan wire to the new flops' neighbours. On the
       routed trial without the repair stage the new scan links miss hold by
       40.3 ps at FF and exceed the slew limit at 58 pins (run 028), which is
       the repair stage's to mend. In run 029 the repair, now ahead of the
       route, put 40 buffers on 12 nets for slew and wire length and 8 for
       hold, and the trial's sign-off passed electrical (no pin over, 12.0 ps
       of slew room at SS) and slack; the scan shift simulation through
       every chain passed on the stitched and the final netlists (make
       own-checks, 8 of 8). Run 030: chains of 668 to 670 flops, electrical
       with 12.0 ps of slew room, and the scan shift simulation on both
       netlists (own checks, 8 of 8): pass
   * - R50
     - Detailed placement of the new cells moves 1.1 neighbours to make room
       unless they are locked, and a moved 1.1 cell changes 1.1 paths that get
       no repair. The [frozen] check counts a moved or removed 1.1 cell against
       placement and each of the 67 added flops against the clock tree, so it
       also fails where the layout is right.
     - serious
     - Every 1.1 cell is locked around detailed placement and released after
       it, so only new cells move. The patch removes no 1.1 cell, because the
       old next state of each changed register stays one arm of the new one,
       so the [frozen] table needs no exception, and it does not keep the
       clock tree, which the new leaves change. Every ECO stage compares the
       place and orientation of every 1.1 cell with the start and stops on
       any difference (FLW-0143, seen to fail in tests/cases).
     - the comparison in every ECO stage: pass in run 028 (74,337 start cells
       in place after the patch, placement and scan stages), and the
       sign-off's frozen check against the 1.1 routed database on run 028's
       routed trial: pass (4 of 4), and again in the whole sign-off run of
       run 029's trial (0 changes in placement, pins, pin order and outline;
       1,023 cells added, 0 removed, 0 moved). Run 030: frozen 4 of 4 with 0
       changes, cells_moved 0: pass
   * - R51
     - The patch is a netlist written over the signals of the 1.1 netlist, and
       it must change every register whose next state the 1.2 RTL changes. One
       is easily missed where the change reaches a register from outside its
       module. The NACKS event leaves out an expiry through a change in
       ers_slice, not in ers_regs, and left as in 1.1 it counts an expiry in
       NACKS, so the final netlist differs from the reference. The AHB decode,
       the read data and the 18 result-register flops of ers_ack change as
       well. Every 1.1 register is read through its QN pin, so a patch input
       taken without its inversion fails in the same way.
     - serious
     - The reference is the 1.2 RTL synthesized with the settings of 1.1. The
       patch's registers take the reference's names, and the patch stage stops
       when a register of the reference is in neither the 1.1 database nor the
       patch. Equivalence of the patched netlist with the reference then finds
       a missed or inverted next state, register by register. Synthesis
       restructures unchanged logic as well, so the two netlists are compared
       by function, not by structure.
     - the sign-off's equiv check against the reference: pass in run 028 on
       the patched and stitched netlist and on the final netlist of the routed
       trial (6 of 6 items each, scan_en held at 0). On run 029's trial
       equiv (6 of 6), rtl and gatesim (24 of 24) pass in a whole sign-off
       run. Run 030: equiv 6 of 6, rtl, and gatesim 24 of 24: pass
   * - R52
     - Detailed routing on a routed database can move untouched neighbours and
       clock wires, and setting them FIXED or dont_touch does not stop it. It
       can also stop with DRT-1231 on nets that were not touched. Near the
       timer the neighbours include the core_clk root, which enters at x 178.38
       um beside the ack pins, and a 1.1 wire that moves changes 1.1 paths that
       the ECO does not repair.
     - serious
     - The untouched nets are held. The global route runs with them marked
       special, which it skips, and with their shapes as obstructions, since
       it does not count the wires of special nets. The detailed route runs
       with them regular and without guides: it applies every rule between
       wires against them and routes the nets that have guides. The clock
       tree's non-default rules are set aside while it runs, since the
       router counts them against the supply rails where the 1.1 layout
       passes, and it then rips up clock nets to mend them. A held wire that
       the router writes again is compared shape by shape, and a moved one
       is counted (FLW-0170). Violations left on routed nets send their
       nets to a further round, up to three (FLW-0168). Nets with a wire
       below M5 over a new cell are routed again too, since fill stood
       there. The access points stored by the 1.1 route stop the detailed
       router as it writes its own (a crash in dbITerm::setAccessPoint), so
       they are removed first.
     - run 028 held the untouched nets as special copies of their shapes:
       its route converged to 0 router violations, but the sign-off's
       routing check found 545 violations around the patch, each between a
       routed and a held wire, most of them corner spacing on M2 to M4, and
       one short: the router applies neither corner spacing nor end-of-line
       rules against a special copy. Run 029 kept the held wires regular:
       with the clock rules in place 215 violations stayed, between clock
       nets and the rails all over the die; with them set aside the route
       of 2,721 nets converged to 0 in seven iterations, no held wire
       changed its shapes, and the trial's whole sign-off run passed
       routing (0 violations), drc and lvs. Run 030, the committed stage from
       end to end: 2,721 nets routed in one round to 0 violations, 78 held
       wires written again and all with unchanged shapes (FLW-0170), and
       routing (0 violations), drc and lvs pass: pass
   * - R53
     - The timer's flops, incrementer and compare are placed near their loads.
       The range result register stands at x 220 to 238 um, y 124 to 146 um,
       and ers_regs near the die centre above the wall, where the ack pin
       registers, the range check and the register read mux leave few free
       sites. The legalizer then puts new cells farther out, which lengthens
       the touched nets, and the new nets can overflow the routing tiles
       there.
     - minor
     - The new cells are placed before the spares, and no spare island stands
       within 20 um of the range result register. In run 028 the largest step
       of a new cell from its starting point to a legal site was 7.05 um. The
       global route of the touched nets must end without overflow.
     - the ECO's global-route congestion report for the tiles around the north
       pins, and the setup slack of the range-check stage in sign-off: the
       global route of run 029's trial ended without overflow (2.81% of its
       capacity in use) and its sign-off passed slack, the worst path being
       the register read (R47). Run 030: the same global route (0 overflow,
       2.81%), and slack passes: pass
   * - R54
     - A spare cell placed with floating inputs leaves undriven nets, which the
       sign-off's structure check rejects. Without dont_touch, the sweep of
       dead gates after the patch removes it, because its output drives
       nothing, and a repair step may resize or remove it.
     - minor
     - Every input of a spare is tied through a tie cell of its island, and
       every spare and tie cell is set dont_touch. Spares are placed after the
       new logic, outside the area kept for it (R53).
     - the spare stage's own checks, which stop on a spare input left
       unconnected (FLW-0132) or a cell that moved (FLW-0131): pass in run 028
       (375 cells in 25 islands). Those on a spare's inputs, supplies and
       place (FLW-0132, FLW-0133, FLW-0135, FLW-0136) are seen to fail on bad
       inputs in tests/cases. The sign-off's structure and placement checks
       pass on run 029's trial. Run 030: structure and placement pass, 375
       spares in 25 islands: pass
   * - R55
     - The replay timer is off, as after every core reset, and the link is
       idle with S = A. A far end whose last word was a nack of S repeats it
       once per round trip (R15, R45). R13 put a nack of S in range, so each
       repeat counted in NACKS, which software reads as the link's loss
       count, and started an empty replay, although no flit was lost. At a
       round trip of 1,000 cycles NACKS rose by 800,000 for each second of
       idle link.
     - minor
     - Release 1.3 drops a nack of S while S = A, as R16 drops the repeated
       ack of A - 1. It changes nothing and is not counted, starts no replay
       and takes no sample (interface, section 5.2). The range check clears
       the result register's valid bit for it, so A stays and the replay
       controller, the release engine and the counters see no word. R13 put
       the nack of S in range for the acknowledgement that it carries, and
       with S = A it carries none. A loss is never dropped this way, because
       a flit is in S for every word sampled two edges or more after its
       take, and no far end answers that soon. A repeat that crosses the
       first new flit after a quiet spell is still a nack of A with that
       flit outstanding, so it counts once and replays from that flit,
       because the design cannot tell it from a loss. The change is made in
       wires alone (R56 to R59).
     - test=nack, steps "idle nack repeats", "nack of S with flits
       outstanding", "idle nack beside a flit at the east port" and "idle
       nack beside a timer expiry", and test=resets, steps "idle nack after
       a core reset" and "idle nack in the first cycle after a fabric
       reset", on the patched RTL, then rtl on the 1.3 netlist against the
       patched RTL and equiv against the patched RTL's reference netlist.
       Run 034: the six steps pass on the patched RTL and fail on the 1.2
       RTL. Run 032 (a trial on run 030's database): rtl and equiv pass.
       Run 036: bench 16 of 16, gatesim 24 of 24 on both netlists, rtl and
       equiv pass on the 1.3 layout: pass. The weakness of 1.2 that NACKS
       counts idle repeats is closed in release 1.3
   * - R56
     - The fix gates the valid bit of the range result register with the
       nack bit of the ack pin register and the S = A compare. No spare
       stands within 20 um of that register, whose surroundings 1.2 kept for
       the timer's cells (R53), so the nearest islands stand at the edge of
       that area (integration notes, section 10.1). Each net of the fix runs
       out to an island and back, and a spare gate of x1 drive sends its
       edge over that wire into the result register at the end of the
       range-check stage.
     - serious
     - The gates come from the nearest island. A detour out to an island and
       back is at most 90 um, under the 120 um that the route stage leaves
       unbuffered (integration notes, section 10.1). Where slew needs more,
       the island's spare buffer drives the long net, because no repeater
       can be added.
     - slack and electrical (slew, capacitance and fanout) of the sign-off
       on the extracted 1.3 layout, in func and shift at every corner. Run
       032 (trial): island 12 stands 33.2 um from the logic, and the valid
       bit's setup at SS fell from +140.8 to +50.6 ps, with 208 ps of slew
       on the range result's net, which now also reaches the island. Slack
       and electrical pass, and the worst slew stays 308 ps. Run 036, whose
       databases equal run 032's: slack and electrical pass in both modes at
       every corner, worst slew 308 ps: pass
   * - R57
     - A change in wires alone runs neither the repair stage nor the
       threshold swaps, since each adds or changes a cell. The fix lengthens
       the path into the valid bit and adds pin and wire load to the nack
       bit and the S = A compare, which also feed the range check, the
       result register and the timer's clear. The rerouted nets also change
       the coupling of their held neighbours. Release 1.2 met setup at SS by
       +31.2 ps and hold at FF by +2.1 ps (run 030), and its register read's
       margin rests on threshold swaps (R47), so a 1.2 path that the change
       slows has little room and no stage to mend it.
     - serious
     - Every net that the fix does not touch stays held as 1.2 routed it
       (integration notes, section 10.4). A path that misses can be mended
       in wires only, by another route, a spare from another island or the
       island's spare buffer on the loaded net. The metal stages compare
       every cell with the 1.2 database by name, master, place and
       orientation (FLW-0181, fill and taps FLW-0182), so a threshold swap
       stops them as a resize would.
     - slack of the sign-off on the extracted 1.3 layout, in func and shift
       at every corner, the frozen check with keep base_layers and the
       flow's guards. Run 032 (trial): setup +31.19 ps and hold +2.07 ps as
       in 1.2, no held net moved, frozen 0 changes on the base layers and
       on every layer from V5 up, and the guards pass. Run 036: setup
       +31.2 ps and hold +2.1 ps, frozen 0 changes on the base layers and
       on every layer from V5 up, and the guards pass: pass
   * - R58
     - A new wire from a spare to a gate input is longer than the 1.2 wire
       that it replaces, and a long piece on a low layer can collect more
       charge than the gate's antenna rule allows. The usual mend, a diode
       beside the gate, is a new cell and would change the base layers that
       a change in wires alone keeps.
     - minor
     - No diode is added. A wire that breaks a rule is mended by a layer
       change alone, taking the net up to a higher layer near the gate that
       it drives, so that the piece on the low layer stays short. The
       platform's technology LEF states no antenna rules, so on ASAP7 the
       antenna check has nothing to judge, and the new wires and vias rest
       on drc.
     - antenna and drc on the 1.3 GDS. Run 032 (trial): the route stage's
       check_antennas finds 0 violations, the sign-off's antenna check is
       N/A for want of rules, and drc passes. Run 036: the same, antenna
       N/A for want of rules and drc passes: pass
   * - R59
     - Each island holds two spare flops (DFFHQN) with D and CLK tied low,
       in no scan chain (integration notes, sections 10.2 and 10.3). A
       change that put one into use would add a register that scan cannot
       load or observe, and a sink on a leaf of the core_clk tree whose
       other sinks would then arrive later.
     - minor
     - Not needed. The rule changes only the next state of the valid bit of
       the range result register, which 1.2 already holds, so the change
       uses no spare flop and the unused ones keep their ties. The scan
       chains and the clock tree stay as 1.2 built them.
     - the frozen check with keep base_layers, equiv against the patched
       RTL's reference netlist and rtl against the patched RTL, which
       compare the netlist register by register, and the flow's guards.
       Run 032 (trial): the change uses a NOR2, an OAI21 and two inverters,
       the 321 unused spares keep every input tied, and frozen, equiv and
       rtl pass. Run 036: the same four spares, FLW-0185 passes on the 321
       unused ones, and frozen, equiv and rtl pass: pass
   * - R60
     - The replay mark is the entry after the last one that a replay has
       read, and it is dropped when the release engine reaches it. The
       engine frees up to two entries a cycle, so it can step from the entry
       below the mark to the one above it. A mark left set drops the sample
       of every ack whose oldest entry lies in the 1,024 entries below it one
       sequence lap later, and blocks the mark of a later replay 1,024 or
       more entries past it, whose entries then give samples that include
       the replay (R46).
     - serious
     - The mark is dropped once the engine has reached or passed it: an
       unpassed mark lies 0 to 1,024 entries above the engine, so a
       distance of 0 or above 1,024 means reached. An assertion holds a set
       mark within that reach. The engine's other comparison, the sample
       target, is made against both entries of each step.
     - test=full_rate, step "lone acks at the end of the first lap" (a
       replay of flit 0 ended by an ack at the next edge, then flits 65,024,
       65,535 and 0 alone, each with its sample), and
       test=nack+replay_samples (SRTT holds through the acks of entries
       read for a replay 1,024 entries past an earlier one). Both fail on
       the 1.3 RTL and pass on the 1.4 RTL; run 037: pass

3 Reviewed and consistent
=========================

These cases were worked through and found consistent, so they need no change:

* macro area of 24,719 um2 and 52% starting utilization at about 2:1, which
  the flow met with a core of 352.03 by 175.50 um (run 003);
* 632 west-edge pins at 24 queues in the 88.3 um band against 1,610 M4 and M6
  slots, and 121 south gate pins in 12.04 um against 219 M5 and M7 slots;
* 430 to 580 ps of margin at the port registers at SS, and the SRAM read at
  240 ps with its derate;
* sequence wrap at 2^16 against 1,024 entries, since 2^16 is a multiple of
  1,024 and at most 1,024 flits are outstanding;
* the range rule when nothing is outstanding, where after R13 only a nack of S
  is in range, and after R55 it changes nothing and is not counted;
* credit return at the take, registered twice, which needs 28 of the 32
  credits at a 24-cycle answer;
* a nack while the output stage holds new flits, which the replay end covers,
  so those flits are sent again rather than lost behind the replay;
* a count of 3 at the queue manager sustaining one grant per cycle on one
  queue, with the grants of the two previous cycles subtracted;
* the timeout replay latency of 6 cycles, one less than a nack's 7, because
  the expiry enters the range result register, which a nack reaches one
  cycle after its pin register;
* the [frozen] pins, pin order and outline of release 1.2, since the timer
  adds no port.
