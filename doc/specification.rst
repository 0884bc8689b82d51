.. ---------------------------------------------------------------
.. specification.rst  Plan, budgets, floorplan and clocking of ers_slice
.. ---------------------------------------------------------------

==========================
Picotee-ERS specification
==========================

1 Design
========

Picotee-ERS is the link-retry egress shaper for one 400G port of a 51.2 Tb/s
switch. The switch holds 128 identical slices, one per port, stacked north to
south. Each slice sits between the queue manager on its west edge and the port
MAC on its east edge, so flits cross the slice along its long axis.

In every cycle the slice may grant one of its 24 queues. The queue manager
answers each grant with a 512-bit flit and a 64-bit descriptor. The flit
receives a link header with its sequence number and leaves on the east edge,
and a copy is written into a 1,024-entry replay buffer. It stays there until
the far end acknowledges it. A nack resends the buffer from the lost flit
onward. The slice carries one flit per cycle, 512 bits at 800 MHz or
409.6 Gb/s.

The design is flat, in ASAP7. The level and its top module are both named
ers_slice. The queue count is the parameter NUM_QUEUES, which may lie between
8 and 24 and does not change the throughput. It was set once from the first
synthesis (run 001), where each queue costs 956 logic cells and 24 queues come
nearest 50,000 logic cells with 50,010. NUM_QUEUES is therefore 24. Ports,
formats and registers are specified in the Picotee-ERS interface document,
which is the reference for verification.

2 Clocks, modes and resets
==========================

The design has two functional clocks, listed below.

=========  ============  ===============================================
Clock      Period        Domain
=========  ============  ===============================================
core_clk   1.25 ns       everything except the fabric side of the bridge
fab_clk    2.50 ns       AHB-Lite slave, asynchronous to core_clk
=========  ============  ===============================================

The two modes are set by the constraints. In func, scan_en and scan_in are
held low by case analysis. scan_in is held because the SI setup arc of the
scan flop does not depend on SE, and a scan_in path would otherwise be timed
to every first flop of a chain in a mode that never shifts. In shift, both
clock ports run at 10 ns from one tester source, in phase, and scan_en is an
ordinary input with the 1.25 ns port budget, so the switch between shift and
capture is timed on every SE pin and clock gate. Every clock has 40 ps of
setup and 10 ps of hold uncertainty. Cells and nets get a 5% OCV derate, and
the SRAMs, which have only a typical view, get 10%. Setup is met at SS
(0.63 V, 100 C) and hold at SS and FF.

Each domain has its own reset pin. The pin is asynchronous and reaches only a
two-flop synchronizer in its own domain. Every flop resets synchronously,
because no ASAP7 scan flop has an asynchronous reset. A reset must therefore
be held for at least four cycles of a running clock. The core reset is the
reset of the port, and the queue manager's logic for the port and the far end
of the link are reset with it. A fabric reset alone leaves the core running
with its register values. The behaviour at the ports during and after each
reset is specified in the Picotee-ERS interface document, section 11.

AHB accesses cross into the core domain over a four-phase request and
acknowledge handshake, with each direction through an ers_sync. The fabric
side's copy of the acknowledge resets to busy, so a fabric reset in the middle
of an access cannot start a second access before the first has ended. The
core side acts only on a request that it has seen rise after its own reset
ended. A request that is already high when a core reset ends is acknowledged
with an error flag and changes no register. A transfer taken while the fabric
side sees the core in reset is answered ERROR at once and does not cross. A
transfer taken while the fabric side itself is in reset, including the two
edges of its synchronizer after the pin rises, gets the two-cycle ERROR
response at once and is not performed. The crossing's held address,
data and write flag have no reset and load only while the handshake is idle,
so a fabric reset cannot change them under a request that the core has yet
to take.

3 Interfaces
============

3.1 Edges and port budgets
--------------------------

Every port name carries the prefix of its interface, and every interface sits
on one edge. The external delay is counted from the mean clock arrival at the
port registers. The budget left inside the block is the period less the setup
uncertainty and the external delay. The last two columns are estimates from
the SS library (SDFHx1 clock to output about 95 ps, setup about 60 ps) until
sign-off timing replaces them.

============================  =====  ========  ========  ========  =====================  ========
Interface                     Edge   Period    External  Left      Use inside the block   Margin
============================  =====  ========  ========  ========  =====================  ========
qm\_ inputs                   west   1,250 ps  500 ps    710 ps    wire, skid mux, setup  560 ps
qm\_ outputs                  west   1,250 ps  500 ps    710 ps    clock to output, wire  580 ps
mac\_ outputs                 east   1,250 ps  560 ps    650 ps    clock to output, wire  520 ps
mac_flit_ready                east   1,250 ps  560 ps    650 ps    occupancy update       450 ps
ack\_ inputs                  north  1,250 ps  680 ps    530 ps    wire, setup            430 ps
ahb\_ inputs and outputs      south  2,500 ps  1,250 ps  1,210 ps  register at the gate   1,050 ps
all ports in shift            all    10 ns     1,250 ps  8.7 ns    scan_en tree           7.5 ns
============================  =====  ========  ========  ========  =====================  ========

Every port is registered at the pins, and mac_flit_ready only updates the
output stage's occupancy register, so no port path reaches further than its
first register. Skew between the port registers of one interface comes out of
the margin, which is why they are balanced to their mean arrival.

3.2 Pins against tracks
-----------------------

The qm\_ and mac\_ pins use the logic band's part of the west and east edges
on M4 and M6, over the 88.3 um from the top of the wall's keep-out to the
north corner. The north pins use M5 and M7, and the south pins use M5 and M7
in the 12.04 um gate of the replay-buffer wall. A slot is every second track,
so each pin could keep a free track beside it. The west edge carries
584 + 2 x NUM_QUEUES pins, since qm_hoq_count is 48 bits wide at 24 queues.
The table counts pins and tracks as built in the floorplan of run 003.

=======================  ====  ========  ==============================  =====  ==========
Edge                     Pins  Length    Tracks                          Slots  Slots used
=======================  ====  ========  ==============================  =====  ==========
west, band (qm\_)        632   88.3 um   M4 1,840 + M6 1,380 = 3,220     1,610  39%
east, band (mac\_)       578   88.3 um   3,220                           1,610  36%
north (ack\_, clock)     35    356 um    M5 7,424 + M7 5,568 = 12,992    6,496  1%
south gate (ahb\_ etc.)  121   12.04 um  M5 250 + M7 188 = 438           219    55%
=======================  ====  ========  ==============================  =====  ==========

The track pitches are those of the platform (M4 and M5 48 nm, M6 and M7
64 nm). The south gate is the tightest edge. It carries the 86 ahb\_ pins, 33
scan\_ pins, fab_clk and fab_rst_n. The flow spreads the pins of the west edge
evenly over the band and gives the east edge the same pitch from the foot of
the band, so every lane of the flit bus leaves the east edge at the height at
which it enters the west edge. The pin order and coordinates are given in the
Picotee-ERS integration notes, section 3.

3.3 Queue manager credits
-------------------------

A grant decided in cycle t spends a credit and appears on qm_deq_valid in
cycle t+1. The queue manager answers within 24 cycles of that, so the flit is
valid by cycle t+25 and is taken at the edge that ends that cycle. The take
pops the grant FIFO, and the credit is registered twice on its way back, so it
can fund a new grant by cycle t+28. A credit is therefore away for at most 28
cycles, and one grant per cycle needs 28 credits.

The design holds 32 credits and a 32-entry grant FIFO (queue and grant
timestamp), which leaves 4 credits spare. Counted as the interface counts, from
qm_deq_valid to qm_flit_valid, one flit per cycle holds for answers up to 28
cycles. With 16 credits the limit would have been 12 cycles at the pins.

Because the credit returns at the take, the queue and timestamp of a grant
travel with its flit through the west input slots. Flits that wait there
during a replay hold no credit, so grants go on until 32 are outstanding
(Picotee-ERS design review, R27).

3.4 Window and buffer size
--------------------------

A queue at rate r keeps r flits per cycle only if it may hold r x T entries,
where T is the time from a grant to the release of its entry. The estimate
srtt measures exactly that time, and the window limit is ceil(rate x srtt), so
a converged estimate never holds a queue below its rate. The table estimates T
for a flit that meets no contention.

=====================================  ===========
Step                                   Cycles
=====================================  ===========
grant to qm_deq_valid                  1
queue manager answer                   1 to 24
input, header, station, output stage   4
taken by the MAC                       1
link and far end                       F
ack register and range check           2
release of the first entry named       2
Total T                                F + 11 to F + 34
=====================================  ===========

The 1,024 entries (64 KiB) hold a full-rate stream for T up to 1,024 cycles
(1.28 us), so F may reach about 990 cycles before the buffer limits the line
rate. Above that, the sum of the windows is bounded by the free entries and the
rate falls to 1,024 / T flits per cycle. Within the window test, note that
inflight(q) < min(free + inflight(q), P) is the same as inflight(q) < P with
free > 0, so the pick loop needs no adder for it.

The estimate saturates safely. The timestamp is 16 bits, so an entry held for
65,536 cycles or more (82 us, for example behind a stalled MAC) gives a sample
too small by a multiple of 65,536. srtt is 16.3 fixed point and stays below
65,536 cycles, and the product rate x srtt is compared untruncated, so a large
srtt leaves the limit at the free entries.

4 Units and pipeline
====================

The units are listed below in the order in which they were designed, hardest
first. ers_replay_timer was added in release 1.2.

==================  =================================================================
Unit                Function
==================  =================================================================
ers_pick            eligibility, round-robin arbiter, grant, sequence reservation
ers_queue           one per queue: token bucket, in-flight count, window limit
ers_replay          nack handling, replay pointer, path freeze, replay reads
ers_release         frees acknowledged entries, in-flight counts, round-trip sample
ers_window          smoothed round-trip time, shared window multiplier
ers_ack             ack register at the north pins, range checks
ers_ingress         west input register with skid, grant FIFO, header stage
ers_station         clock-gated bus register
ers_replay_buffer   16 SRAMs, their channel registers and the bank mux
ers_meta_store      8 two-port SRAMs
ers_egress          merge of new and replayed flits, output skid at the east pins
ers_ahb_bridge      AHB-Lite slave and clock-domain crossing
ers_regs            registers and counters
ers_replay_timer    replay timer, its expiry taken into the ack result register
ers_sync            two-flop synchronizer
ers_clock_gate      ICG wrapper
ers_sram_256x128    replay-buffer macro wrapper
ers_rf_128x64       metadata macro wrapper
==================  =================================================================

4.1 Pick stage
--------------

The pick loop is one cycle by specification. A queue is eligible when the
queue manager holds a flit for it beyond the grants of the last two cycles, its
token bucket holds at least one flit, its in-flight count is below its window
limit, an entry is free, a credit is left and the queue is enabled. A
round-robin arbiter picks one eligible queue. In the same cycle the bucket is
charged, the in-flight count, the free-entry count and the credits change, the
next sequence number is reserved, and the queue and grant cycle are pushed into
the grant FIFO.

The free-entry count, the outstanding total and the credits are kept inside
the loop. A grant lowers them in its own cycle, and releases and returned
credits raise them one or more cycles later, which can only delay a grant.
To keep the loop short, each state register computes its next value both with
and without the grant, and the grant only selects. The products rate(q) x srtt
change slowly and arrive registered from ers_window.

4.2 Window, release and round-trip time
---------------------------------------

The ack word is registered at the north pins and checked in the same cycle
against the acknowledged and last sent sequence numbers, and the result is
registered. A nack of S that finds nothing outstanding (S = A) is the far
end's idle repeat. The check leaves the valid bit of the result register clear
for it, so it starts no replay, takes no sample, is not counted and leaves A
where it is. Release 1.3 adds this rule. Until then each such word counted
in NACKS, and a far end whose last word was a nack sends one every round trip
on an idle link while the replay timer is off. A transfer at the east port
reaches the check through three registers (the registered transfer pulse,
the count of sent flits in the output stage and its copy beside the range
check), so a flit taken at edge k is in S for a word sampled at edge k + 2 or
later. That decides the outcome when a repeat meets a new flit (Picotee-ERS
interface document, section 5.2).

The release engine walks the newly acknowledged entries at up to
two per cycle. It reads their queue numbers from the metadata store, lowers
those queues' in-flight counts and raises the free-entry count. Two
consecutive entries lie in different metadata banks, so both reads of a cycle
go to different banks, and the engine keeps off the banks that the replay
reads in that cycle.

The engine keeps one sample target, the oldest entry that the newest in-range
ack releases (the one at A as it stood before the word). When its walk reads
that entry, it takes a round-trip sample from the entry's grant timestamp,
unless the entry has been read for a replay. An ack whose target the walk has
not read when a later in-range ack is judged loses its sample (Picotee-ERS
interface document, section 5.3). The named
entry would serve only a far end that acknowledges every flit: with
cumulative acks its round trip is shorter than the time the oldest entry
held its place, and a window sized to it holds a full-rate queue below one
flit per cycle. The sample is counted to the cycle in which the pick loop first sees
the entry free, three cycles after its metadata is read out, rather than to
the metadata read. A window of srtt entries then covers the whole time that a
grant holds its entry, and one queue at rate 1.0 receives every grant (87.5%
of grants when the sample ended at the metadata read). The smoothing, the
sampling rules and the window limit are specified in the Picotee-ERS interface
document, sections 5.3 and 7.2. A shared pipelined multiplier forms
rate(q) x srtt for one queue per cycle.

4.3 Flit path
-------------

A new flit is taken into the west input register, which has a skid entry
because qm_flit_ready is registered. The take pops the grant FIFO, and the
grant's queue and timestamp are held with the flit. The header stage counts
the sequence number, forms the
header, writes the metadata entry and sends data and address to the replay
buffer. A station near the middle of the die carries the flit on to the output
stage at the east pins.

The output stage is a two-entry skid buffer. mac_flit_ready only pops it, and
its occupancy register alone decides, in the same cycle, the advance enable of
the path that feeds it. The path advances while at most one entry is held, so
two entries carry one flit per cycle and absorb a stall. The enable drives the
clock gates of every station on its path, and it was not registered again, so
the output stage keeps two entries.

4.4 Replay
----------

A valid nack freezes the new-flit path where it merges with the replay path.
The replay covers every entry from the nacked sequence number up to the newest
new flit that had entered the output stage, reading one entry per cycle. While
it runs the west input is closed, every station of the new-flit path holds its
flit, and the buffer's one access per cycle is the replay read, so each bank
sees at most one access per cycle. Replayed flits carry the header rebuilt from
the metadata store with the replay flag set.

The replay path advances in lockstep on its enable like the new-flit path, so
a replay runs at one flit per cycle without a deeper output stage. An SRAM is
read when the path advances. While the path stands, each replay-buffer SRAM
reads again the row that its output already shows. This departs from the
plan, which let the SRAM output hold while the path stands, because the kit's
model of fakeram_256x128 drives unknown data in a cycle without ce, and the
typical-only view states nothing better for the macro itself. The re-read
costs SRAM power only during a stall in a replay. New flits are frozen during
a replay, so the re-read never meets a write, which an assertion checks. The
metadata banks are read only as the path advances, because the model of
fakeregfile_128x64 holds its read data while it is not read.

An ack during a replay moves the replay pointer past the acknowledged entries,
and a nack restarts it. Reads already issued still go out in both cases. A nack
whose sequence number is the replay end (a nack of S) is an empty replay, and
the controller does not take it as a wrap of the whole sequence space. The
new-flit path resumes with its held flits only when the pointer has reached
the end and no replay read is left in the read stages. Resuming when the
pointer reaches the end would let a held flit meet replayed flits still in
flight, which the pipeline model showed. An idle repeat never reaches the
controller (section 4.2).

Release 1.2 adds a replay timer (ers_replay_timer), so that a lost nack or a
lost last ack no longer stops the link (Picotee-ERS design review, R15). Its
rules are those of the Picotee-ERS interface document, section 6.3. The timer
sits beside the range-check stage and reads only register outputs, so its
expiry does not wait for the range check. Its 16-bit count restarts from zero
on these signals:

* the range result register holding an in-range word or an expiry (an idle
  repeat leaves it empty);
* the registered S and A compared for equality;
* the replay controller's freeze register, or a nack in the result register;
* a one-cycle strobe after every write of REPLAY_TIMEOUT, and a timeout of 0.

The count waits at REPLAY_TIMEOUT - 1, and the expiry is taken in the first
cycle in which the ack pin register holds no word. It enters the range
result register as a nack of A, in place of a word, so the two never meet
there. From the result register on, the replay controller and the release
engine treat the expiry as any nack, and its reads set the same replay mark,
so the entries that it replays give no round-trip sample. The expiry enters
after the pin register, so no logic is added between the ack\_
pins and their first registers, and the north path keeps its 680 ps budget.

4.5 Configuration and counters
------------------------------

Registers live in the core domain and are reached through the bridge, one
access at a time. Each queue has a rate, burst, enable and a 32-bit grant
counter. The link has counters of flits sent, flits replayed, acks, nacks,
protocol errors and timer expiries, and read-only views of srtt and the
free-entry count.

The replay timeout (REPLAY_TIMEOUT) resets to 0, which turns the timer off.
After every core reset the link therefore depends on the far end's repeat of
its last word until software writes the timeout again. The range result
register carries a flag with an expiry, so ers_regs counts it in TIMEOUTS and
not in NACKS. An idle repeat leaves the valid bit clear and reaches no
counter. The ID register reads version 0x02 from release 1.2. The
register map is given in the Picotee-ERS interface document, section 10.

5 Latency
=========

Both latencies are counted in core cycles without contention, from the edge
that captures the event at the pins to the first cycle in which the flit is
valid at the east pins. The exact counting rule is in the Picotee-ERS
interface document, section 8. The table gives the stages as built, with the
cycle counted from that edge.

=====  ==========================================  =============================================
Cycle  New flit (limit 6)                          Nack to first replayed flit (limit 8)
=====  ==========================================  =============================================
0      west input register                         ack register at the north pins, range check
1      header stage, metadata write                range result register, path freeze,
                                                   replay pointer and end, first read issued
2      middle station, buffer write registers      issue register
3      output stage, valid at the east pins        read address in the channel registers,
                                                   SRAM read
4                                                  SRAM output, two-way mux in each channel,
                                                   metadata read
5                                                  bank mux completed in the second channel,
                                                   read register, metadata output
6                                                  station at the east end of the wall,
                                                   replay header rebuilt
7                                                  output stage, valid at the east pins
=====  ==========================================  =============================================

The testbench measured 3 cycles for the forward latency and 7 for the replay
latency (test=latency), so the new-flit path has three spare cycles and the
replay path one. The range check moved into the cycle of the ack register and
the freeze one cycle earlier than planned, which kept the count at 7 and
freed cycle 2 for the issue register that fans out to the four slice groups.
A station may be added on the new-flit path if placed timing needs it. The
replay path cannot take another without using its last spare cycle.

An expiry of the replay timer is decided in the cycle of the range check from
register outputs alone and taken by the range result register, as a nack
sampled one edge earlier would be. It then follows the nack column from cycle 1, so its first replayed flit
is valid at the east pins 6 cycles after the edge that takes the expiry,
within the same limit of 8 (timeout replay in the Picotee-ERS interface
document, section 8). The testbench measures 6 cycles (section 14).

6 Timing budget
===============

At 1.25 ns a stage that starts and ends at a flop keeps about 1,050 ps for
logic and wire (1,250 less 40 of uncertainty, about 100 of clock to output
with its derate and about 60 of setup). An SS gate takes about 40 ps, so this
is 20 to 25 gate levels. A stage that starts at an SRAM loses 240 ps to the
read (218 ps plus the 10% derate) instead of the flop's 100 ps. That figure
rests on the typical-only SRAM view and is an estimate. A hop of 180 um on M6
costs about 100 ps with one repeater, from the platform's layer resistance and
capacitance. The table lists the planned stages with their estimates.

=================================  ================================  ===========  ========
Stage                              Path                              Distance     Estimate
=================================  ================================  ===========  ========
pick loop                          state, eligibility, arbiter,      local        850 ps
                                   state
header to station and channels     header stage to middle station    320 um       300 ps
                                   and 8 channel write registers
station to output stage            middle to east edge               170 um       200 ps
path enable                        occupancy register to the clock   355 um       400 ps
                                   gates of every station
range check                        ack register, modular compares    local        400 ps
address to channels                issue register to the             330 um       300 ps
                                   8 channels
SRAM read to read register         240 ps read, 2:1 mux, 42.5 um,    42.5 um      400 ps
                                   completion of the bank mux
read register to east-end station  second channels to the east end   280 um       250 ps
                                   on M6 over the wall
=================================  ================================  ===========  ========

Placement of the 24-queue design (run 003) met setup in func with +59.4 ps
and in shift with +1,154.6 ps at SS, with ideal clocks and placement
parasitics. The worst functional paths are listed below. The pick loop is
the tightest stage, as planned, and its design avoids adders on the grant
path (section 4.1). The ack pins are registered before they fan out to every
queue's window state.

=========  =====  ================================================================
Slack      Depth  Path
=========  =====  ================================================================
+59.4 ps   22     queue rate to token bucket of queue 20 (pick loop)
+67.3 ps   23     release read sequence to round-trip sample
+74.0 ps   25     ack result register to replay pointer
+79.2 ps   26     ack result register to replay state
=========  =====  ================================================================

Hold is tight at the macro inputs. Every SRAM input needs 50 ps of hold
(typical-only view, an estimate), and an SDFHx1 in the FF corner gives about
42 ps of clock to output, so with 10 ps of uncertainty each of the 2,848
timed macro inputs needs about 20 ps of added delay. These buffers stand in
the channels next to their macros.

7 Memories
==========

The table lists the memories. Entry e is the sequence number modulo 1,024.

===============  ========================================  ==================================  ====================
Store            Macros                                    Organization                        Entry e
===============  ========================================  ==================================  ====================
Replay buffer    16 x fakeram_256x128, single port,        4 slices of 128 bits by 4 banks     bank e[1:0],
                 16.72 x 84.0 um                           of 256                              row e[9:2]
Metadata store   8 x fakeregfile_128x64, one read and      8 banks of 128 x 64 bits            bank e[2:0],
                 one write port, 8.36 x 33.6 um                                                row e[9:3]
===============  ========================================  ==================================  ====================

A metadata entry holds the sequence number (16 bits), queue (5), start and end
of packet (2), packet information (24) and the grant timestamp (16), 63 of its
64 bits. Replay reads have priority over release reads on a metadata bank.
Both clocks of a register-file macro are core_clk, and its write mask is tied
high. The pins of every macro lie on its west edge in M4. The kit gives only a
typical view of each macro, by which the read data come 218 ps after the clock
and the inputs need 50 ps of setup and of hold, so every timing figure through
a macro is an estimate.

Because 2^16 is a multiple of 1,024, the entry of a sequence number stays
continuous across the wrap of the sequence space. At most 1,024 flits are
outstanding, far below 2^15, so the modular range tests are never ambiguous.

8 Protocol models
=================

The link rules and the pick, replay and release pipeline were model-checked in
Murphi before ers_replay and ers_release were written. The models, their
sizes, what they leave out and their results are recorded in the document
Picotee-ERS protocol models. The link model covers 597,824 states and the
pipeline model, cut to one queue and four entries, 2,162,932 states. Both run
clean of deadlock and of their invariants. The rules decided in the models are
these:

* a nack of S is in range and replays nothing;
* the far end must repeat its last word after a quiet round trip;
* a nack during a replay restarts it, and reads already issued still go out;
* the new-flit path resumes only after the replay read stages have drained;
* the window limit is at least one flit, and the smoothing step is rounded
  away from zero.

Both models take the idle rule of release 1.3 (section 4.2) in their
patched copies, and both run clean with it (run 034).

Each counterexample became a directed testbench case (T1 to T7), spread over
test=nack, test=bad_acks, test=replay_overlap and test=gating.

9 Floorplan
===========

The layout of release 1.4 is built by the full flow from its own RTL:
synthesis, floorplan, power grid, placement, scan, clock tree, routing and
threshold swaps. The outline, the pins and their order are fixed values of
the floorplan, so they are those of every earlier release, and the
sections below describe the floorplan that every release has kept. The
layout has no spare cells. Releases 1.2 and 1.3 were ECOs on the layouts
of 1.1 and 1.2, whose risks are reviewed in the Picotee-ERS design review,
R47 to R59.

9.1 Area and outline
--------------------

The outline is a rectangle of about 2:1 with its long axis east-west. Its
height is set by the port pitch, since 128 slices are stacked. The starting
utilization is 52%, counted as cells, taps and macros over the core area, and
0.5% of the core is set aside for the taps and end caps. The cell area is that
of the 53,134 cells of the frozen RTL, synthesized at NUM_QUEUES 24 (run 010),
by their LEF outlines. The wall fixes the width, so the channels take whatever the 2:1
outline leaves, rounded up to whole sites (0.054 um). The height is rounded
up to whole rows (0.27 um). The table derives the core that the floorplan of
run 010 built.

=====================================  ====================================  ============
Quantity                               Derivation                            Value
=====================================  ====================================  ============
replay-buffer macros                   16 x 16.72 x 84.0 um                  22,472 um2
metadata macros                        8 x 8.36 x 33.6 um                    2,247 um2
macros                                                                       24,719 um2
cells (run 010)                        53,134 cells                          7,111 um2
core area needed                       (24,719 + 7,111) / (0.52 - 0.005)     61,806 um2
width at 2:1                           sqrt(2 x 61,806)                      351.6 um
wall channel                           (351.6 - 16 x 16.72 - 12) / 8,        9.018 um
                                       rounded up to sites
core width                             16 x 16.74 + 8 x 9.018 + 12.042       352.03 um
core height                            61,806 / 352.03, rounded up to rows   175.77 um
core area                              352.03 x 175.77                       61,876 um2
aspect ratio                           352.03 / 175.77                       2.00
die                                    core with a 2.16 um margin            356.35 x 180.09 um
logic band height                      175.77 - 84.0                         91.8 um
=====================================  ====================================  ============

The floorplan of run 010 reported 51.93% utilization with the taps (32,131 um2)
and placement ended at 53.8% (33,268 um2) after buffering and the swap to scan
flops. The cells use 19% of the 37,157 um2 that the macros leave, 23% after
placement, so the band has room for the two 576-bit buses and their
repeaters. This outline is frozen with the RTL. The floorplan takes the channel (167
sites) and the core height (651 rows) as fixed values, so a netlist from a
later RTL change keeps it.

9.2 Replay-buffer wall
----------------------

The replay buffer forms a wall along the south edge, 84 um deep, one row of 16
macros in slice order from west to east that spans the core width exactly, so
no sliver of rows is left beside it. Each slice group holds banks 0 and 1 as a
facing pair (MY, then R0) around one pin channel, then banks 2 and 3 around a
second. Pairs stand back to back. Each macro takes a step of 16.74 um, its
width rounded up to whole sites. The channels are 9.018 um wide and hold the
write and read registers, the bank muxes and the hold buffers of their two
macros. Logic is kept out of the top 10 um of each channel and 4 um above it
by a soft blockage, so its wires have a clear way in. The first channel of a
group sends its two banks' data 42.5 um east to the second, which completes
the four-way bank mux, so only 512 read wires leave the wall. The macros block
M1 to M4 only, so buses may cross the wall on M5 to M7, with repeaters only in
the channels. The table gives the x positions as built, in die coordinates.

==============  =================  ==================
Object          West edge (um)     East edge (um)
==============  =================  ==================
slice group 0   2.160              87.156
slice group 1   87.156             172.152
south gate      172.152            184.194
slice group 2   184.194            269.190
slice group 3   269.190            354.186
==============  =================  ==================

Within a group starting at x0, the macros and channels follow in this order:
bank 0 (MY) at x0, channel A at x0 + 16.74, bank 1 (R0) at x0 + 25.758,
bank 2 (MY) at x0 + 42.498, channel B at x0 + 59.238 and bank 3 (R0) at
x0 + 68.256.

9.3 Metadata store
------------------

The eight metadata macros stand in four facing pairs (MY, then R0) on top of
the wall, with a 4 um pin channel inside each pair. Each pair is centred on a
junction where two replay macros stand back to back. Those junctions have no
pins, so a pair there covers no channel mouth and every wall channel opens
into the band. Three pairs take the junctions west of the die centre, inside
slice group 0, between groups 0 and 1 and inside group 1, between the header
stage and the release engine. The east end of slice group 1 borders the
south gate, where a pair would cover the gate's mouth and the AHB bridge
above it. The fourth pair therefore takes the first junction east of the
gate, inside slice group 2. The table gives the pairs as built.

=========  ============  ===================  ====================
Banks      Centre (um)   Span in x (um)       Junction
=========  ============  ===================  ====================
0, 1       44.70         34.34 to 55.06       inside group 0
2, 3       87.20         76.84 to 97.56       groups 0 and 1
4, 5       129.70        119.34 to 140.06     inside group 1
6, 7       226.74        216.38 to 237.10     inside group 2
=========  ============  ===================  ====================

Every pair stands from y 86.16 to 119.76 um.

9.4 Logic band
--------------

The logic band above the wall holds the control. The pick stage and queue
state sit in its north-west corner, against the qm\_ pins and under the ack\_
pins. The release engine, window and replay controller sit east of them along
the north edge. The output stage sits along the east edge, and the AHB bridge
above the gate. The qm\_ and mac\_ pins put the descriptor or header at the
north end and the data bits below it from bit 511 down to bit 0, so each bus
lane runs nearly straight across the die (section 3.2).

9.5 Bus plan
------------

The table gives the first bus plan. The Picotee-ERS bus plan records the
final routes with their measured figures.

==============  =============  ======================================  ==============  ==================================
Bus             Bits           Route                                   Layers          Registers on the way
==============  =============  ======================================  ==============  ==================================
New flit        576            west pins to east pins through the      M4 and M6,      input, header, middle station,
                               band                                    turns on M5     output
                                                                       and M7
Buffer write    128 per slice  taps from the new-flit bus above each   M5 and M7       channel write registers
                and control    slice group into its channels           down
Replay read     512            each group's second channel east to     M6 over the     group read register, east-end
                               the output stage                        wall            station, output
Metadata read   64             metadata macros to the east-end         M4 and M6       east-end station
                               station
Ack             33             north pins to the ack register          M5 and M7       ack register at the pins
==============  =============  ======================================  ==============  ==================================

Over the wall M6 is the only horizontal signal layer. Its 84 um hold 1,312
tracks, about 984 after the router's adjustment and before power straps.
Running a two-way mux in each channel would have needed 1,024 wires. The
global route of the 24-queue placement had no overflow on any layer, and M6
demand over the wall peaked at 407 of the 984 tracks (back-end run backend_2).

10 Clock tree
=============

The core_clk tree starts at its pin in the middle of the north edge and is
built of BUFx12 (LVT). Each SRAM clock pin hangs on its own buffer one level
above the nearest register leaf, not on a separate macro tree, so each macro
and its channel registers see nearly the same arrival. Registers at the ports
are balanced to the mean arrival of all registers, which the port budgets of
section 3.1 count from. The output stage's clock gate was moved one tree level
up and the early port registers were buffered, which brought every port
register within 24.5 ps (SS) and 27.1 ps (FF) of that mean on the tree built
on the placement of run 003. Clock gates are ICGs with their test enable on
scan_en. The fab_clk tree starts at its pin in the south gate and serves only
the fabric side of the bridge, which stands above the gate. The clock arrival
that the chip must provide is stated in the Picotee-ERS integration notes,
section 5.

11 Power
========

The grid runs from the M1 and M2 rails to a mesh on M8 and M9, which carry no
signal. M6 and M8 are both horizontal, so they never cross, and M7 straps join
them. The SRAMs' own rails run on M4 and meet the M5 straps that cross them.
In the drop analysis of run 011 each register file draws about 6 mW in
8.36 x 33.6 um, so it gets a grid of its own with M5 and M7 straps down to its
M4 rails. The table lists the grid as built by the flow.

=====  ==========  =========  =================  ================================
Layer  Direction   Width      Pitch of one net   Role
=====  ==========  =========  =================  ================================
M1     horizontal  0.018 um   0.54 um            cell rails
M2     horizontal  0.018 um   0.54 um            cell rails
M5     vertical    0.12 um    5.4 um             straps over band and macros
M5     vertical    0.12 um    1.393 um           over each register file
M6     horizontal  0.288 um   5.4 um             straps over band and macros
M7     vertical    0.544 um   14.4 um            joins M6 to M8
M7     vertical    0.544 um   4.18 um            over each register file
M8     horizontal  1.96 um    P / 30, 6.00 um    mesh, under the bump rows
M9     vertical    1.76 um    50 / 9, 5.56 um    mesh, under the bump columns
=====  ==========  =========  =================  ================================

The platform gives M8 and M9 no resistance, so the flow sets them from the
extraction rules. The grid is fed at the bump sites given in the Picotee-ERS
integration notes, section 4, not along every strap. The static drop must stay
within 3% on each rail, which is 21 mV at the typical supply of 0.70 V. For
the analysis each 256x128 macro draws 3 mW and each 128x64 macro 1.5 mW,
60 mW for all macros, and the cells draw what the workload run gives. One VDD
row and one VSS row of the block's bumps lie over the wall, where 48 mW of the
macro power is drawn.

The bumps feed the mesh at points, so the drop near each bump is set by the
M8 and M9 straps around it, which the sign-off reads at 0.4 ohm per square.
Each net has an M9 strap under every bump column of its own and an M8 strap
under every bump row of its own, so every bump lands on a crossing of its
net. Both layers are as wide and dense as the 2 um width limit and the 1 um
spacing of long wide wires allow. P is the die height, 180.09 um. The split
of run 010's drop by layer and the effect of each change are recorded in
run 011. SLVT cells are at most 35% of all cells.

12 Scan
=======

Scan uses 16 chains, stitched by placement and balanced in length. The
10,572 flops of the 24-queue design make chains of 660 or 661 flops, which
load in 6.6 us at 100 MHz. A chain crosses from one clock domain to the other
at most once, through a lockup latch. Only chain 0 crosses, with the fab_clk
registers at its head. No chain ends on the first stage of a synchronizer.
Flops are mapped to DFFHQN and swapped to SDFH, whose only output is QN, so the
chains invert. scan_out is held low while scan_en is low. The scan shift
simulation flushed all 16 chains of the stitched 24-queue netlist (back-end run
backend_2).

13 Size
=======

The table gives the first synthesis at both ends of the decision (run 001) and
the synthesis of the RTL as it stands (run 003). Logic cells leave out buffers
and ties.

===========================  ==========  ===========  ========  ======  ======
Run                          NUM_QUEUES  Logic cells  Cells     Flops   SLVT
===========================  ==========  ===========  ========  ======  ======
001, RTL f7ec16f             16          42,365       45,078    9,424   11.3%
001, RTL f7ec16f             24          50,010       53,176    10,572  13.2%
003, RTL 87bf2dc             24          49,907       53,069    10,572  11.3%
===========================  ==========  ===========  ========  ======  ======

Each queue adds 956 logic cells (1,012 cells). The count nearest 50,000 logic
cells is reached at 24 queues, the top of the accepted range. Placement adds
buffers and reaches 55,902 cells with the taps left out (run 003). The clock
tree stage adds 7,632 hold buffers (back-end run backend_2), more than twice
the 3,000 that the timed macro inputs alone predicted.

14 Verification
===============

The sign-off configuration is signoff/ers_slice.toml, which includes the
specification's limits in signoff/ers_slice.limits.toml. The testbench prints
three figures, which the limits hold. The table gives them as measured by
``signoff run --only lock,design,bench`` with the testbench at 371d970 and the
RTL at 87bf2dc.

==========================  ========  ==========  ==============
Figure                      Limit     Measured    Run
==========================  ========  ==========  ==============
egress_gbps                 409.6     409.6       test=workload
forward_latency_cycles      6         3           test=latency
replay_latency_cycles       8         7           test=latency
==========================  ========  ==========  ==============

The workload run measures the output rate over its steady window, and the
latency run reports the worst of each latency that it saw without contention.

Release 1.2 adds the bench item test=replay_timer. Its steps are those that
the Picotee-ERS interface document, section 12, names for the timer: an expiry
that meets an in-range ack, one that meets an out-of-range word, a replay
longer than the timeout, a write in the expiry cycle, an expiry with the
output stage full, and a core reset and a fabric reset while the timer
counts. The timeout replay latency is measured as the nack latency is, with
mac_flit_ready high and the output stage empty at the expiry. The item runs
as ``+test=latency+replay_timer``, so that the bench keeps twelve runs.

On the 1.2 RTL of fb696c4, ``signoff run --only lock,design,bench`` passes
all 16 bench items with egress_gbps 409.6, forward_latency_cycles 3,
replay_latency_cycles 7 and timeout_replay_cycles 6 (limit 8). The coverage
check reads 99.7% of lines and 99.4% of branches, and the mutants check
catches 30 of 30 and 19 of 20. Three draws placed ten mutants in the timer
and its registers, and each is caught by test=replay_timer. Run 030, the
release run of 1.2, closed the layout rows of the design review for the ECO.

Release 1.3 adds steps for the idle rule to test=nack and test=resets, with
the names that the Picotee-ERS interface document gives in section 12. On the
patched RTL the bench passes 16 of 16 items with the same four figures, and
coverage reads 99.7% of lines and 99.4% of branches. The mutants check
catches 30 of 30 and 19 of 20, and three draws placed four mutants in the
changed term, each caught. On the 1.2 RTL the new steps fail (run 034).
Run 036, the release run of 1.3, passed the bench and the gate-level
simulation of both netlists with the patched bench.

The mutant draws at seeds 4 and 32, run to place mutants in the 1.3
change, left six survivors in units that the change does not touch. Each is
now caught by a bench step, listed below, and both draws catch 30 of 30 and
20 of 20 (run 039). The bench still passes 16 of 16 items, coverage reads
99.7% of lines and 99.4% of branches, and the sign-off's own draw catches 30
of 30 and 19 of 20.

=====  ======  =================  ================================================
Draw   Mutant  Unit               Run and step
=====  ======  =================  ================================================
4      6       ers_meta_store     test=registers, "sample behind the release
                                  walk, odd first ack"
4      90      ers_replay_buffer  test=oversubscribed, "replay of the whole buffer
                                  from each bank"
4      100     ers_replay         test=full_rate, "out-of-range words as S grows"
4      110     ers_replay         test=nack+replay_samples, "acks of replayed
                                  entries while a restarted replay stands"
32     19      ers_queue          test=gating, "lowest rates"
32     25      ers_regs           test=full_rate, counters at the end of the run
=====  ======  =================  ================================================

Mutant 25 sits in the grant counter of queue 21, which test=full_rate drives
past 2^16 because its window runs on queue NQ - 3. Only the counters of queues
0 and NQ - 3 pass 2^16 in the bench, and the other 22 carry into bit 16
untested.
