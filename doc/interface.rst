.. ---------------------------------------------------------------
.. interface.rst  Ports, formats, registers and timing rules
.. ---------------------------------------------------------------

===================
ers_slice interface
===================

1 Design
========

ers_slice is the link-retry egress shaper of one 400G switch port. In every
cycle of core_clk it can grant one of the queue manager's queues on its west
edge. The queue manager answers each grant with a 512-bit flit and a 64-bit
descriptor. The flit receives a link header carrying its sequence number and
leaves to the port MAC on the east edge. Each flit is also kept in a
1,024-entry replay buffer until the far end of the link acknowledges it on
the ack port at the north edge. A nack resends the buffer from the lost flit
onward. Configuration and counters are reached over an AHB-Lite slave on
fab_clk.

The block carries one flit per cycle, 409.6 Gb/s at 800 MHz. The number of
queues is the parameter NUM_QUEUES, written NQ below. It is 24 in this design,
and the interface holds for any value from 8 to 24. A cycle is a core_clk cycle unless a fab_clk cycle is named.

2 Ports
=======

The ports are listed below in the order of the module header. Every port is
synchronous to the clock in the third column and is sampled at its rising
edge. Every output except scan_out is driven directly from a flop.

==============  ===  ======  =====  =================================================
Port            Dir  Width   Clock  Description
==============  ===  ======  =====  =================================================
core_clk        in   1              core clock, 1.25 ns
core_rst_n      in   1              core reset, active low, asynchronous pin
fab_clk         in   1              fabric clock, 2.5 ns, asynchronous to core_clk
fab_rst_n       in   1              fabric reset, active low, asynchronous pin
qm_hoq_count    in   2 x NQ  core   head-of-queue count, queue q at bits [2q+1:2q]
qm_deq_valid    out  1       core   dequeue grant
qm_deq_queue    out  5       core   granted queue, meaningful with qm_deq_valid
qm_flit_valid   in   1       core   flit offered
qm_flit_ready   out  1       core   flit taken when both are high
qm_flit_data    in   512     core   flit
qm_flit_desc    in   64      core   descriptor (section 3.1)
mac_flit_valid  out  1       core   flit offered
mac_flit_ready  in   1       core   flit taken when both are high
mac_flit_data   out  512     core   flit
mac_flit_hdr    out  64      core   link header (section 3.2)
ack_valid       in   1       core   ack word present
ack_word        in   32      core   ack or nack (section 3.3)
ahb_hsel        in   1       fab    slave select
ahb_haddr       in   12      fab    byte address in the 4 KB window
ahb_htrans      in   2       fab    transfer type
ahb_hwrite      in   1       fab    write
ahb_hsize       in   3       fab    transfer size, only 2 (word) is legal
ahb_hwdata      in   32      fab    write data
ahb_hready      in   1       fab    bus ready
ahb_hreadyout   out  1       fab    slave ready
ahb_hresp       out  1       fab    1 = ERROR
ahb_hrdata      out  32      fab    read data
scan_en         in   1              scan shift enable, low in functional operation
scan_in         in   16             scan chain inputs
scan_out        out  16             scan chain outputs, low while scan_en is low
==============  ===  ======  =====  =================================================

3 Formats
=========

3.1 Descriptor
--------------

The descriptor on qm_flit_desc has the fields below.

=====  ===========================================
Bits   Field
=====  ===========================================
23:0   packet information, passed to the header
24     start of packet (sop)
25     end of packet (eop)
63:26  reserved, ignored
=====  ===========================================

3.2 Link header
---------------

The header on mac_flit_hdr has the fields below.

=====  ===========================================
Bits   Field
=====  ===========================================
15:0   sequence number
20:16  queue
21     sop
22     eop
23     replay flag, 1 on a replayed flit
47:24  packet information
63:48  zero
=====  ===========================================

A replayed flit carries the data and header with which it was first sent,
with bit 23 set.

3.3 Ack word
------------

The word on ack_word has the fields below.

=====  ===========================================
Bits   Field
=====  ===========================================
15:0   sequence number n
16     1 = nack, 0 = ack
31:17  reserved, ignored
=====  ===========================================

4 Queue manager interface
=========================

4.1 Counts and grants
---------------------

qm_hoq_count gives, for each queue, the number of flits that no grant has
claimed yet, saturated at 3. The queue manager drives it from a register that
it updates at the edge that samples qm_deq_valid. The count of a queue can
rise at any time and falls only through grants. While the queue manager is in
reset or cannot yet take grants, it must show zero for every queue.

The design registers the counts at the pins. A grant decided in cycle t
appears on qm_deq_valid in cycle t+1, and the count that the pick stage sees
in cycle t+3 is the first to include it. The pick stage therefore subtracts
its own grants to that queue from the two previous cycles, so a queue whose
count stays at 3 can be granted in every cycle. No grant is ever made to a
queue whose count, less those grants, is zero.

qm_deq_valid is high for exactly one cycle per grant, and at most one grant
is made per cycle. qm_deq_queue is below NQ during a grant and its value
carries no meaning in other cycles.

4.2 Flits
---------

The queue manager answers every grant with one flit on qm_flit_valid,
qm_flit_data and qm_flit_desc, in grant order. The flit must be valid within
1 to 24 cycles of the grant, counted from the cycle in which qm_deq_valid is
high to the first cycle in which qm_flit_valid is high with that flit. It is
held until it is taken. A flit is taken at an edge that samples qm_flit_valid
and qm_flit_ready both high. qm_flit_valid must be low when no grant is
waiting for its flit.

qm_flit_ready is low while the core domain is in reset, while no grant is
waiting for its flit, while a replay runs and while the input register is
full. It does not depend on qm_flit_valid in the same cycle.

4.3 Credits
-----------

A grant is outstanding from its cycle on qm_deq_valid until its flit is taken.
At most 32 grants are outstanding. The design holds 32 credits. A credit is
spent by a grant and returns a few cycles after the flit is taken. Grants go
on during a replay while credits last.

With answers within 24 cycles the credits never limit the rate, and the
design grants one flit per cycle when queues are eligible. The derivation is
in the Picotee-ERS specification, section 3.3.

5 Link protocol
===============

5.1 Sequence numbers
--------------------

Sequence numbers are 16 bits and count modulo 2^16. After a core reset the
first grant reserves sequence number 0, and every later grant reserves the
next number. A flit keeps the number of its grant, and new flits leave the
east port in increasing order. Entry e of the replay buffer holds the flit
whose sequence number is n, with e = n mod 1024.

Two positions define the link state:

* A, the oldest unacknowledged sequence number, 0 after a core reset;
* S, one past the newest new flit taken at the east port (mac_flit_valid and
  mac_flit_ready both high), 0 after a core reset. Replayed flits do not move S.

5.2 Ack words
-------------

An ack word is present when ack_valid is high at an edge, and every such word
is taken. There is no flow control on the ack port, and one word can arrive in
every cycle. With d = (n - A) mod 2^16 and w = (S - A) mod 2^16, an ack is in
range when d < w and a nack when d <= w.

* An ack of n acknowledges every flit up to and including n, and A becomes n+1.
* A nack of n reports flit n lost and acknowledges every flit before it. A
  becomes n and a replay starts from n (section 6.2).
* A nack of S while flits are outstanding (S != A) acknowledges every flit
  sent and replays nothing. The far end sends it when it already holds every
  flit and then receives a corrupted one.
* A repeated ack of A-1 changes nothing and is not counted.
* A nack of S while nothing is outstanding (S = A) is an idle repeat, and it
  too changes nothing and is not counted. It starts no replay and takes no
  round-trip sample. Every flit sent is already acknowledged, so dropping
  it loses nothing. Up to release 1.2 it was counted in NACKS.
* Any other word out of range changes nothing and is counted in PROTO_ERRORS.
  This includes an older stale ack, an ack of a flit not yet sent and any ack
  while nothing is outstanding (S = A).

Words are judged in the order of their arrival, and a word sees the effect of
every earlier word, including one in the previous cycle. For a word sampled
at edge m, S counts every new flit taken at the east port at edges up to m-2.
Whether a flit taken at edge m-1, m or m+1 is counted is not specified, since
a far end cannot acknowledge a flit that soon.

The same edges decide whether a repeated nack is an idle repeat when a new
flit is taken near it. Let the link be idle with S = A = n, and let the far
end's repeat of its nack of n be sampled at edge m while new flit n is taken
at the east port at edge k. A flit still waiting in the output stage has not
been taken yet. The table gives the outcome.

=============  ==========================================  ======================================
Take of n      Outcome of the word                         Seen at the far end
=============  ==========================================  ======================================
k <= m-2       nack of A with flit n outstanding, counted  flit n, then flit n again with the
               in NACKS, replay from n (section 6.2)       replay flag set, together with every
                                                           new flit that left before the replay
m-1 to m+1     free, either of the other two rows          either of the other two rows
k >= m+2       idle repeat, dropped and not counted        flit n once
=============  ==========================================  ======================================

Both outcomes deliver every flit in order, and the counted one costs a
replay. A real loss of flit n is reported a round trip after its take, when n
is in S, so it is never dropped as an idle repeat.

A lost nack or a lost last ack would stop the link with its window full, so
the design has a replay timer (section 6.3). While it is off, the far end must
repeat its last word when no flit has reached it for longer than a round trip.
The far end must answer every flit it receives in either case.

5.3 Release and round-trip time
-------------------------------

Acknowledged entries are released in sequence order, at up to two per cycle,
starting a few cycles after the word. A release lowers the in-flight count of
the entry's queue and raises the free-entry count. Until an entry is released
it counts against the window of its queue.

Each entry stores the cycle of its grant as a 16-bit timestamp. An in-range
ack releases the entries from A as it stood before the word up to the named
entry. When the oldest of them, the entry at the old A, is released, the
design takes a round-trip sample as the release cycle minus its timestamp,
modulo 2^16. The release cycle is the first cycle in which the pick stage
counts the entry as free, so that a window of srtt entries keeps a queue at
its rate. The oldest entry is used rather than the named one because the far
end may acknowledge cumulatively: with one ack for every 32 flits, the named
entry's round trip is up to 31 cycles shorter than the time its oldest entry
held its place, and a window of that size would hold a queue at rate 1.0
below one flit per cycle. No sample is taken for a nack, or when the oldest
released entry has been read for a replay. An ack's sample is lost when a
later in-range ack is judged before the cycle in which the release engine
reads the ack's oldest entry. With nothing left to free and no replay read
on that entry's bank, the engine reads it in the cycle after the word is
judged, so such an ack keeps its sample. The estimate srtt
is kept in 16.3 fixed point, as the integer R = 8 x srtt, and follows each
sample s as below, rounding away from zero so that a steady sample is reached
exactly.

* e = 8s - R
* R becomes R + ceil(e / 8) when e > 0, and R - ceil(-e / 8) when e < 0.
* R is never below 8 (1.0).

The exact cycle of a release depends on how many entries the ack frees, so a
testbench should compare SRTT with a tolerance rather than cycle by cycle.

6 MAC interface
===============

6.1 Normal operation
--------------------

The east port offers one flit at a time on mac_flit_valid, mac_flit_data and
mac_flit_hdr. Once offered, a flit and its header are held unchanged until an
edge samples mac_flit_ready high. The only exception is a core reset, which
withdraws an offered flit. mac_flit_ready may change in any cycle and is not
needed in advance. With mac_flit_ready held high the port can send a flit in
every cycle. The values of mac_flit_data and mac_flit_hdr are not specified
while mac_flit_valid is low.

6.2 Replay
----------

A valid nack of n freezes the path of new flits. New flits that are already in
the output stage still leave first, with the replay flag clear. The replay
then sends every entry from n up to the newest new flit that left before the
first replayed flit, one per cycle while mac_flit_ready is high, with the
replay flag set. After the last replayed flit the new flits resume with the
next sequence number, so the far end sees an unbroken sequence after the
replayed entries. A nack of S replays nothing, and new flits go on without a
pause.

An ack during a replay moves the replay past the entries it acknowledges. A
nack during a replay restarts it from its own sequence number. In both cases
the replay pointer is abandoned and the reads already issued still go out.
The replay ends early when an ack acknowledges its last entry.

The late reads are bounded for each ack or nack word on its own. After such a
word, at most 8 replayed flits from reads issued before it can appear, and
each of them holds an entry at or after the oldest replay pointer abandoned
since the replay began. A later word starts a new allowance of 8. A nack that
restarts the replay at an entry whose read was already issued can therefore
send that entry twice. Every flit that appears is correct.

6.3 Replay timer
----------------

The replay timer recovers the link when an ack word is lost. It counts core
cycles while flits are outstanding (S != A) and no replay is in progress, and
it expires when its count reaches REPLAY_TIMEOUT. An expiry starts a replay
from A exactly as a nack of A would (section 6.2). It is counted in TIMEOUTS
and not in NACKS, and the entries it replays give no round-trip sample
(section 5.3), since they have been read for a replay. REPLAY_TIMEOUT resets
to 0, which turns the timer off, so that after a core reset the link runs
without it, as release 1.1 did, until software sets the timeout.

The count restarts from 0 after every cycle in which one of the following
holds:

* an in-range ack or nack word other than an idle repeat (section 5.2) was
  judged in the cycle before, so that for a word sampled at edge m the count
  restarts at edge m + 2;
* a nack or an expiry has been taken, until its replay's reads have drained
  into the output stage (one cycle for a nack that replays nothing);
* S = A;
* REPLAY_TIMEOUT is written, whatever the value;
* REPLAY_TIMEOUT is 0.

Otherwise the count advances by one in each cycle up to REPLAY_TIMEOUT - 1,
where it waits. The timer expires at the first edge e that ends a cycle in
which the count stands at REPLAY_TIMEOUT - 1, none of the rules above holds
and no ack word was sampled at edge e - 1. The expiry acts as a nack of A
sampled at edge e - 1.

With flits outstanding and no replay, for an in-range ack sampled at edge m,
the timer expires at edge e = m + 2 + REPLAY_TIMEOUT unless one of the rules
above restarts it first, and the same holds after a nack that replays
nothing. An out-of-range word, or the repeat of A-1, restarts nothing, and
sampled at edge e - 1 it puts the expiry off to edge e + 1. An idle repeat of
a nack restarts nothing either, and it never meets an expiry, because it is
judged only while S = A, where the count stands at 0. From an idle link,
with the first flit taken at the east port at edge k, the timer expires at an
edge e with k + 1 + REPLAY_TIMEOUT <= e <= k + 4 + REPLAY_TIMEOUT. After a
replay it expires at an edge e with x + REPLAY_TIMEOUT <= e <= x + 3 +
REPLAY_TIMEOUT, where x is the edge at which the replay's last read enters
the output stage.

The timer does not hold while mac_flit_ready is low. The far end's answer to
a flit already taken at the east port does not depend on later transfers, so
a stall of the MAC does not delay it, and a replay that starts during a stall
waits in the output stage as any other replay does.

Software should set REPLAY_TIMEOUT above the longest round trip plus the far
end's longest delay before an ack. A shorter timeout starts replays that an
ack in flight would have made unnecessary. They are correct, but they cost
bandwidth.

7 Shaping and arbitration
=========================

7.1 Token bucket
----------------

Each queue has a token bucket in 8.16 fixed point that starts at 0 after a core
reset. It is updated in every cycle, whether or not the queue is enabled or
has flits.

* bucket becomes min(burst, bucket - (grant ? 1.0 : 0) + rate)
* rate is Q_RATE, where any value above 1.0 acts as 1.0
* burst is Q_BURST in whole flits, where 0 acts as 1

A change of rate or burst applies from the cycle after the register is
written and does not clear the bucket, although a lower burst clips it at the
next update.

7.2 Window limit
----------------

The window limit of queue q bounds its in-flight count, the number of its
grants whose entries are not yet released.

    limit(q) = min(free + inflight(q), max(1, ceil(rate(q) x srtt)))

free is the number of replay-buffer entries that no unreleased grant holds,
1,024 after a core reset. The product rate(q) x srtt is formed outside the
pick stage for one queue per cycle, so a change of rate or srtt reaches the
window limit within 32 cycles. After a core reset every limit is 1 until the
first product for its queue arrives, within the same 32 cycles. The product
is never truncated, and a product above 1,024 leaves the limit at
free + inflight(q).

7.3 Pick
--------

A queue is eligible in a cycle when all of these hold:

* Q_ENABLE is set;
* bucket >= 1.0;
* inflight(q) < limit(q);
* free > 0 and a credit is left;
* its count less its grants of the two previous cycles is above zero;
* the core domain is not in reset.

A round-robin arbiter grants one eligible queue per cycle, searching from the
queue after the last one granted. After a core reset the search starts at
queue 0. In the cycle of the grant the token bucket is charged, the in-flight
count, the outstanding total and the credits change, and the sequence number
is reserved.

8 Latency
=========

Both latencies are counted in core cycles without contention. The rising edges
of core_clk are numbered, and the cycle that follows edge k is cycle k. The
limits below are the specification's.

=================  ================================================  =======  =====
Latency            From, to                                          Planned  Limit
=================  ================================================  =======  =====
Forward            flit taken at the west port at edge m, to the     3        6
                   first cycle m + L in which it is valid at the
                   east port
Replay             nack sampled at edge m, to the first cycle m + L  7        8
                   in which the first replayed flit is valid at the
                   east port
Timeout replay     expiry at edge e (section 6.3), to the first      6        8
                   cycle e + L in which the first replayed flit is
                   valid at the east port
=================  ================================================  =======  =====

Both replay latencies are measured with mac_flit_ready high and the output
stage empty when the nack arrives or the timer expires. A monitor that samples
at the rising edge and first sees mac_flit_valid with the flit at edge m'
computes L = m' - 1 - m, or L = m' - 1 - e for an expiry.

9 AHB-Lite slave
================

9.1 Transfers
-------------

The slave takes a transfer when an edge samples ahb_hsel, ahb_hready and
ahb_htrans[1] all high (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY response. A transfer taken while the fabric side sees the core
domain in reset is answered ERROR by the fabric side at once and does not
cross (section 11.3). Every other taken transfer crosses into the core domain,
so ahb_hreadyout is low from the first cycle of the data phase until the
answer. The number of wait states is not fixed. At the nominal clock periods
an access without a reset takes at most 16 wait states. A transfer may follow
the previous one directly, and it waits for the previous crossing to finish.
Write data are taken from the first cycle of the data phase.

An OKAY answer is one cycle with ahb_hreadyout high and ahb_hresp low, with
ahb_hrdata valid for a read. An ERROR answer is the usual two cycles, the first
with ahb_hreadyout low and ahb_hresp high, the second with both high.
ahb_hrdata is zero outside an OKAY read answer.

9.2 ERROR rules
---------------

The following transfers get ERROR and change nothing:

* any size other than a word (ahb_hsize not 2);
* an address whose bits [1:0] are not zero;
* an unmapped address, including the queue registers of a queue q >= NQ;
* any transfer while the core domain is in reset (section 11.3).

A write to a read-only register is ignored and gets OKAY. Reserved bits read
as zero and ignore writes.

10 Registers
============

The registers are 32-bit words in a 4 KB window. They live in the core domain
and keep their values over a fabric reset alone. The reset values below are
those after a core reset, with NQ = 24 where NQ shows.

=========  ==============  ======  ===========  ===========================================
Offset     Name            Access  Reset        Bits
=========  ==============  ======  ===========  ===========================================
0x000      ID              RO      0x4552_0218  [31:16] 0x4552, [15:8] version 0x02,
                                                [7:0] NQ
0x004      SRTT_INIT       RW      0x0000_0040  [15:0] starting round-trip time in cycles
0x008      SRTT            RO      0x0000_0200  [18:0] srtt in 16.3 fixed point
0x00C      FREE_ENTRIES    RO      0x0000_0400  [10:0] free replay-buffer entries
0x010      FLITS_SENT      RO      0            new flits taken at the east port
0x014      FLITS_REPLAYED  RO      0            replayed flits taken at the east port
0x018      ACKS            RO      0            in-range ack words
0x01C      NACKS           RO      0            in-range nack words, without idle repeats
                                                (section 5.2) or expiries
0x020      PROTO_ERRORS    RO      0            ack words counted as out of range (section 5.2)
0x024      REPLAY_TIMEOUT  RW      0            [15:0] replay timer in cycles, 0 is off (section 6.3)
0x028      TIMEOUTS        RO      0            expiries of the replay timer
0x100+16q  Q_RATE(q)       RW      0x0001_0000  [16:0] flits per cycle, 16 fraction bits
0x104+16q  Q_BURST(q)      RW      0x0000_0004  [7:0] bucket depth in flits
0x108+16q  Q_ENABLE(q)     RW      0            [0] queue may be granted
0x10C+16q  Q_GRANTS(q)     RO      0            grants to queue q
=========  ==============  ======  ===========  ===========================================

A write to SRTT_INIT also loads the estimator with the written value as a
whole number of cycles, and a value of 0 loads 1.0 while the register reads
back 0. Every write loads, including one of the value already held. The
estimator starts from the reset value of SRTT_INIT after a core reset. Q_RATE
and Q_BURST read back as written, and the acting values of section 7.1 are
applied inside. FREE_ENTRIES shows the free count that the pick stage uses.

An access that is performed reads or writes its register at one core edge
after the edge that takes the transfer and before its answer. Which edge is
not specified, and a read returns the value at that edge. At the nominal
clock periods a written rate, burst or enable acts on the pick stage, and SRTT
holds the value loaded by a write to SRTT_INIT, before the write is answered.
The window limits follow within the time given in section 7.2.

The counters are 32 bits wide and wrap from 0xFFFF_FFFF to 0 without a flag.
Only a core reset clears them. Each counts its event within 8 cycles of the
edge that makes it, so a read includes every event made 8 or more cycles
before the edge that takes the transfer and none made at or after the edge
that starts its answer. Ack words dropped during a core reset are not
counted.

11 Resets
=========

11.1 Timing of the reset pins
-----------------------------

core_rst_n and fab_rst_n are asynchronous, active low, and each reaches only a
synchronizer in its own domain. Every flop resets synchronously. A reset must
be held low for at least 4 cycles of its own clock. Let f be the first edge of
the domain's clock that samples the pin low and r the first that samples it
high. The domain is in reset from edge f + D to edge r + D - 1, and edge r + D
is the first at which its ports act normally. D is 3 for the core domain and
2 for the fabric domain.

11.2 Core reset
---------------

core_rst_n is the reset of the port. The queue manager's logic for this port
and the far end of the link must be reset with it, because after it no grant
is outstanding and the design sends sequence number 0 next. While the core
domain is in reset:

* qm_deq_valid, qm_flit_ready and mac_flit_valid are low, and an offered flit
  is withdrawn;
* ack words are dropped and not counted;
* every AHB transfer gets ERROR.

A core reset leaves every register and counter at its reset value, the buffer empty
(A = S = 0, free = 1,024), the credits at 32 and every token bucket at 0.
Replay-buffer contents are not cleared and are never read before they are
written again.

11.3 Core reset seen from the fabric
------------------------------------

The fabric side learns of a core reset through a synchronizer, so its view
lags the pin. The rules below hold at the nominal clock periods of section 2
for every AHB transfer, with times counted in fab_clk edges.

* A transfer taken 8 or more edges after core_rst_n falls and before it rises
  gets ERROR. The fabric side answers it without crossing, in the two cycles
  of the ERROR response that follow the take, so the answer comes while the
  reset lasts and does not wait for its end.
* A transfer taken 8 or more edges after core_rst_n rises is answered normally.
* A transfer taken at other times, or in progress when core_rst_n falls, may
  get either answer.

Whatever the answer, a write answered OKAY has been performed and a write
answered ERROR has changed no register. A core reset that follows returns
every register to its reset value in either case. A request that is still
pending when the core leaves reset is answered ERROR and never performed late.

After its reset the core side takes a request only once it has seen the
request line low, from its third cycle out of reset on. It answers no request
that it saw before that, because the fabric side may have dropped such a
request and raised a new one, which a late answer would close. The fabric
side learns through a synchronizer when the core side is ready. A transfer
waiting for the core when the core side stops being ready gets ERROR from the
fabric side, and a transfer taken before the core side is ready again waits
with ahb_hreadyout low.

11.4 Fabric reset
-----------------

A fabric reset alone leaves the core domain running with its register values
and traffic. While the fabric domain is in reset (edges f + 2 to r + 1),
ahb_hresp is low and ahb_hrdata zero, and ahb_hreadyout is high unless a
transfer has been taken during the reset, except that an ERROR answer whose
first cycle ends at edge f + 2 shows its second cycle, with ahb_hresp and
ahb_hreadyout high, in cycle f + 2. The slave does not perform such a
transfer and answers it at once with the two-cycle ERROR response, ahb_hresp
high in the two cycles after the take and ahb_hreadyout low in the first of
them. A transfer whose address phase falls in the synchronizer's two edges
after the pin rises (edges r and r + 1) is therefore never answered OKAY
without being performed. These outputs depend only on the transfers taken in
the reset, so they are known after edge f + 3 whatever the state at power-up.
A master held in reset by the same pin drives no transfer and sees
ahb_hreadyout high throughout. The first transfer answered normally is one taken at edge r + 2,
after extra wait states if the crossing is still settling from before the
reset.

An access that a fabric reset interrupts is performed once or not at all, and
which of the two is not specified. No other register changes, and the access
is never performed twice.

12 Where requests meet
======================

The table gives the outcome wherever two requests can meet on one resource in
the same cycle or in neighbouring cycles. "Free" means that either order is
correct and a testbench must accept both. The last column names the
testbench run (test=NAME) and the steps that check the case, or states that
none does.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Case
     - Outcome
     - Checked by
   * - Grant and release on one queue's in-flight count in one cycle
     - Both apply: the count becomes count + 1 - released. The same holds for
       the free-entry count and for a credit spent and returned together.
     - test=oversubscribed, steps "buffer full" and "window audit", and
       test=nack, step "credits during a replay"
   * - qm_flit_valid high while no grant waits for its flit
     - qm_flit_ready is low, so the flit is not taken and nothing changes.
       While a grant waits, the design cannot tell such a flit from the
       answer to that grant and takes it as the answer.
     - test=resets, step "core reset in mid-traffic", where the queue manager
       model offers flits with no grant outstanding. An early flit while a
       grant waits is not driven.
   * - AHB write to a queue's rate, burst or enable in the cycle in which the
       pick stage grants and charges that queue
     - The pick and the bucket update of that cycle use the old value, and the
       charge is kept. The new value acts from a later cycle, before the write
       is answered (section 10).
     - test=resets, steps "fabric reset K edges after the address phase of a
       Q_RATE(2) write", with queue 2 in traffic and every grant held to the
       shaper bound
   * - Q_ENABLE cleared while the queue has outstanding grants
     - Outstanding grants are answered and sent. Only new grants stop.
     - test=gating, step "deep buckets"
   * - AHB write to a read-only register in the cycle in which the hardware
       updates it (a counter, SRTT or FREE_ENTRIES)
     - The write is ignored and gets OKAY (section 9.2), and the update is
       kept. Only a write to SRTT_INIT changes the estimator, and no write
       changes a counter or the free count.
     - test=registers, step "read-only registers", on an idle link. Not
       checked while the register changes.
   * - Register read in the cycle in which the register changes
     - Free: the read returns the value before or after the change, within
       the bounds of section 10. No increment is lost.
     - test=registers, step "counters under traffic" (FLITS_SENT, ACKS and
       Q_GRANTS)
   * - Event for a counter that holds 0xFFFF_FFFF
     - The counter reads 0 next (section 10).
     - Not checked, because 2^32 events take about 5.4 s of traffic at one
       event per cycle.
   * - SRTT_INIT write in the cycle of a round-trip sample
     - SRTT is loaded at one edge (section 10). A sample at that edge is
       dropped, and a later sample moves SRTT from the loaded value.
     - test=full_rate, step "coalesced acks" writes SRTT_INIT while samples
       arrive and bounds SRTT afterwards. The meeting edge is not checked.
   * - Two ack words in consecutive cycles
     - The second is judged against A as the first left it.
     - test=replay_overlap, step "ack of the nacked entry", and test=resets,
       step "core reset in mid-traffic"
   * - Two words on one sequence number n in consecutive cycles
     - The ack port carries one word per cycle, so an ack and a nack never
       meet in one cycle. The rules of section 5.2 give these outcomes:

       * a second ack of n is a repeat of A-1 and is dropped uncounted;
       * a nack of n after an ack of n is out of range and counted in
         PROTO_ERRORS;
       * an ack of n after a nack of n is in range, unless n = S, where it is
         counted in PROTO_ERRORS;
       * a second nack of n is in range, counted in NACKS and replays again
         from n, unless n = S. The first then leaves S = A, and the second
         is an idle repeat, dropped uncounted. The far end's idle repeats of
         a nack are dropped in the same way while S = A.
     - Nack then ack: test=replay_overlap, step "ack of the nacked entry".
       Nack then nack: test=replay_overlap, steps "nack during stalls, N more
       nacks behind it". The other pairs are sent only several cycles apart,
       in test=bad_acks, steps "boundaries" and "nack of S".
   * - Repeats of a nack of S on an idle link (S = A)
     - Each is an idle repeat (section 5.2). A, the free count, NACKS and
       PROTO_ERRORS keep their values, nothing is replayed, no round-trip
       sample is taken and the replay timer stays at 0.
     - test=nack, step "idle nack repeats"
   * - Nack of S with flits outstanding (S != A)
     - In range and counted in NACKS. A becomes S, and the entries from the
       old A up to S - 1 are released without a round-trip sample. Nothing is replayed
       apart from new flits still in the output stage (row "Nack of S while
       new flits wait in the output stage").
     - test=nack, step "nack of S with flits outstanding"
   * - Ack word and a transfer at the east port in nearby cycles
     - Free for transfers at edges m-1 to m+1 of a word at edge m (section 5.2).
     - Not driven, except for the repeat of a nack in the next row. The
       scoreboard fails a run that sends any other word whose range depends
       on those transfers.
   * - Repeat of a nack of S and a new flit taken at the east port in nearby
       cycles
     - Decided by the edge k of the take, by the table of section 5.2. For a
       word at edge m, a take at k <= m-2 makes the word a nack of A,
       counted in NACKS, and the flit is sent again as a replayed flit. A
       take at k >= m+2 leaves it an idle repeat, and the flit is sent once.
       Free for k from m-1 to m+1, where a testbench must accept both.
     - test=nack, step "idle nack beside a flit at the east port"
   * - Nack while the output stage holds new flits
     - Those flits leave first and are included in the replay.
     - test=replay_overlap, steps "nack during stalls, N more nacks behind it"
   * - Nack of S while new flits wait in the output stage
     - Free for those flits: they leave first and may be sent again as
       replayed flits. With S = A the nack is judged by the table of section
       5.2, so a flit taken at edge m+2 or later is sent once.
     - test=nack, step "nack of S, output stage full"
   * - Ack during a replay
     - The replay moves past the acknowledged entries. Reads already issued
       still go out.
     - test=replay_overlap, steps "ack during replay" and "ack that ends the
       replay"
   * - Nack during a replay
     - The replay restarts from the new sequence number. Reads already issued
       still go out. A nack of S leaves only the new flits still in the
       output stage to replay, and none once they have left.
     - test=replay_overlap, steps "nack during replay, backwards" and "nack
       during replay, forwards". A nack of S during a replay is not checked.
   * - Nack on the last entry of a replay, or while its last reads drain
     - The replay restarts as in the row above. The new-flit path stays
       frozen until the restarted replay has drained, so no new flit leaves
       between the two replays.
     - No directed step. The nacks under load of test=nack, step "periodic
       nacks", and test=backpressure, step "short replays under stalls", can
       reach it.
   * - Ack of an entry that a replay is about to read or is reading
     - Free: an entry not yet read is either skipped, or read and sent. A
       read already issued goes out with the data and header of the first
       send, because a released entry is written again only after the replay
       reads have drained. The entry counts as free from its release, and
       section 6.2 bounds the flits that follow the ack.
     - test=replay_overlap, steps "ack of the entry about to be read", "ack
       overtaking a replay N cycles behind its nack" and "acks D cycles
       behind a replay, one per N flits"
   * - Replay read and release read on one metadata bank
     - The replay read wins. The release walk waits until the bank is free,
       which takes two cycles, or longer while the replay path stands. Only
       the release timing of section 5.3 moves.
     - test=replay_overlap, steps "acks D cycles behind a replay, one per N
       flits" and "MAC stall of L cycles D cycles after a nack, release walk
       behind"
   * - Replay timer expiry in the cycle in which an ack or nack word is
       judged
     - A word sampled at edge e - 1 puts an expiry due at edge e off. An
       in-range word restarts the timer, so no expiry happens. After an
       out-of-range word or a repeat of A-1, which is counted or dropped as
       in section 5.2, the timer expires at edge e + 1 unless a further word
       arrives.
     - test=replay_timer, steps "expiry meets an in-range ack" and "expiry
       meets an out-of-range word"
   * - Repeat of a nack of S near a replay timer expiry
     - They never meet. An idle repeat is judged only while S = A, where the
       count stands at 0, and an expiry waits for a cycle with no word on
       the pin register. A dropped repeat restarts nothing, so the timer
       counts from the first cycle with S != A as from an idle link (section
       6.3). A repeat judged once a new flit is in S is a nack of A and
       restarts the count as any in-range nack does.
     - test=nack, step "idle nack beside a timer expiry"
   * - Replay timer during a replay
     - No expiry while the replay's reads are in progress. The count starts
       again from 0 when they have drained into the output stage, where up
       to two replayed flits can still wait for mac_flit_ready. A stall that
       lasts REPLAY_TIMEOUT cycles beyond that expires and replays again, so
       those flits can be sent twice. Every flit that appears is correct
       (section 6.2).
     - test=replay_timer, step "replay longer than the timeout"
   * - REPLAY_TIMEOUT write in the cycle of an expiry
     - Free: the expiry on the old value goes ahead, or the write restarts the
       timer first. The written value acts from the restart, and the write is
       never lost.
     - test=replay_timer, step "write in the expiry cycle", with writes spread
       over the cycles around the expiry
   * - Replay timer expiry with new flits in the output stage
     - As a nack of A in the same state: the new flits leave first and are
       included in the replay (section 6.2).
     - test=replay_timer, step "expiry with the output stage full"
   * - Core reset while the replay timer counts
     - The timer, REPLAY_TIMEOUT and TIMEOUTS return to 0 with the rest
       (section 11.2), so no expiry follows until REPLAY_TIMEOUT is written
       again.
     - test=replay_timer, step "core reset while counting"
   * - Fabric reset while the replay timer counts
     - The core domain runs on, and the expiry comes on time. A
       REPLAY_TIMEOUT write cut by the fabric reset is performed once or not
       at all (section 11.4).
     - test=replay_timer, step "fabric reset while counting"
   * - Core reset alone
     - Section 11.2. The queue manager and far end are reset with it. AHB
       transfers get ERROR.
     - test=resets, step "core reset in mid-traffic"
   * - Core reset during an AHB access
     - Either answer, with the write performed exactly when OKAY is returned
       (section 11.3). A read answered OKAY returns the value at one edge
       between its take and its answer (section 10), before the reset or
       after it.
     - test=resets, steps "core reset T ns before a write", "core reset T ns
       before a read" and "transfer inside a core reset"
   * - Fabric reset alone
     - The core runs on with its registers. An access in flight is performed
       once or not at all, never twice.
     - test=resets, steps "fabric reset in mid-traffic" and "fabric reset K
       edges into a write"
   * - Fabric reset during a core reset, with a write pending
     - Each write is performed exactly when it is answered OKAY, or once or
       not at all when the fabric reset cuts it. A later write never takes
       the answer of an earlier one (section 11.3).
     - test=resets, steps "write cut by a fabric reset T ns after a core
       reset, next write K edges after it, core period P ns"
   * - Ack word in the first cycle after a core reset
     - A word sampled at edge r + 3 is taken and judged with A = S = 0. A nack
       of 0 is an idle repeat, dropped and not counted, and every other word
       is out of range until a flit has been sent.
     - test=resets, step "core reset in mid-traffic" (an ack of 7 and a nack
       of 0 just after the reset)
   * - Repeat of a nack after a core reset
     - The reset leaves A = S = 0 (section 11.2). Until the first new flit is
       counted in S, a nack of 0 is an idle repeat and is dropped uncounted,
       and a nack of any other number is out of range and counted in
       PROTO_ERRORS. NACKS stays at 0.
     - test=resets, step "idle nack after a core reset"
   * - Flit offered in the first cycle after a core reset
     - Not taken: qm_flit_ready stays low until a grant is waiting for its
       flit.
     - test=resets, step "core reset in mid-traffic"
   * - AHB transfer in the first cycle after a core reset
     - Section 11.3: ERROR or a normal answer, consistent with the register.
     - test=resets, step "write in the first cycle after a core reset"
   * - AHB transfer in the first cycle after a fabric reset
     - A transfer taken at edge r or r + 1, while the synchronizer still
       holds the fabric side in reset, gets the two-cycle ERROR response at
       once and writes nothing. A transfer taken at edge r + 2 is answered
       normally, possibly after extra wait states (section 11.4).
     - test=resets, steps "write taken at fabric edge r+K" and "read taken
       at fabric edge r+K"
   * - Repeat of a nack in the first cycle after a fabric reset
     - A fabric reset alone does not reach the ack port, the link state or the
       counters (section 11.4). The repeat is judged as on any idle link and
       dropped, and NACKS keeps its value.
     - test=resets, step "idle nack in the first cycle after a fabric reset"
