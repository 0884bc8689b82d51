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

In every cycle the slice may grant one of 16 queues. The queue manager answers
each grant with a 512-bit flit and a 64-bit descriptor. The flit receives a
link header with its sequence number and leaves on the east edge, and a copy
is written into a 1,024-entry replay buffer. It stays there until the far end
acknowledges it. A nack resends the buffer from the lost flit onward. The
slice carries one flit per cycle, 512 bits at 800 MHz or 409.6 Gb/s.

The design is flat, in ASAP7. The level and its top module are both named
ers_slice. The queue count is the parameter NUM_QUEUES (16 planned, 8 to 24
allowed). It is set once from the first synthesis so that the cell count comes
nearest 50,000, and throughput does not depend on it. Ports, formats and
registers are specified in the Picotee-ERS interface document, which is the
reference for verification.

2 Clocks, modes and resets
==========================

The design has two functional clocks, listed below.

=========  ============  ===============================================
Clock      Period        Domain
=========  ============  ===============================================
core_clk   1.25 ns       everything except the fabric side of the bridge
fab_clk    2.50 ns       AHB-Lite slave, asynchronous to core_clk
=========  ============  ===============================================

The two modes are set by the constraints. In func, scan_en is held low by case
analysis. In shift, both clock ports run at 10 ns from the tester and scan_en
is an ordinary input with the 1.25 ns port budget, so the switch between shift
and capture is timed on every SE pin and clock gate. Every clock has 40 ps of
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
with an error flag and changes no register.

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

The qm\_ and mac\_ pins use the logic band's part of the west and east edges,
88 um high, on M4 and M6. The north pins use M5 and M7, and the south pins use
M5 and M7 in the 12 um gate of the replay-buffer wall. A slot is every second
track, so each pin keeps a free track beside it. The table counts pins at
NUM_QUEUES = 16. The west edge has 584 + 2 x NUM_QUEUES pins, 632 at 24 queues.

=======================  ====  ===============  ==============================  =====  =========
Edge                     Pins  Length           Tracks                          Slots  Slots used
=======================  ====  ===============  ==============================  =====  =========
west, band (qm\_)        616   88 um            M4 1,833 + M6 1,375 = 3,208     1,604  38%
east, band (mac\_)       578   88 um            3,208                           1,604  36%
north (ack\_, clock)     35    355 um           M5 7,395 + M7 5,546 = 12,941    6,470  1%
south gate (ahb\_ etc.)  121   12 um            M5 250 + M7 187 = 437           218    56%
=======================  ====  ===============  ==============================  =====  =========

The track pitches are those of the platform (M4 and M5 48 nm, M6 and M7
64 nm). The south gate is the tightest edge. It carries the 86 ahb\_ pins, 33
scan\_ pins, fab_clk and fab_rst_n. The pin order is given in the Picotee-ERS
integration notes, section 3.

3.3 Queue manager credits
-------------------------

A grant decided in cycle t spends a credit and appears on qm_deq_valid in
cycle t+1. The queue manager answers within 24 cycles of that, so the flit is
valid by cycle t+25 and is taken at the next edge. The design allows four cycles
from the answer until the credit is back in the pick loop, in cycle t+29. A
credit is therefore away for at most 29 cycles, and one grant per cycle needs
29 credits.

The design holds 32 credits and a 32-entry grant FIFO (queue and grant
timestamp), which leaves 3 credits spare. Counted as the interface counts, from
qm_deq_valid to qm_flit_valid, one flit per cycle holds for answers up to 27
cycles. Counted from the grant decision, that is 28 cycles. With 16 credits the
limit would have been 11 cycles at the pins.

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

The units are listed below in the order in which they are designed, hardest
first.

==================  =================================================================
Unit                Function
==================  =================================================================
ers_pick            eligibility, round-robin arbiter, grant, sequence reservation
ers_queue           one per queue: token bucket, in-flight count, window limit
ers_replay          nack handling, replay pointer, path freeze, replay reads
ers_release         frees acknowledged entries, in-flight counts, round-trip sample
ers_window          free-entry view, smoothed round-trip time, shared multiplier
ers_ack             ack register at the north pins, range checks
ers_ingress         west input register with skid, grant FIFO, header stage
ers_station         clock-gated bus register
ers_replay_buffer   16 SRAMs, their channel registers and the bank mux
ers_meta_store      8 two-port SRAMs
ers_egress          merge of new and replayed flits, output skid at the east pins
ers_ahb_bridge      AHB-Lite slave and clock-domain crossing
ers_regs            registers and counters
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

The ack word is registered at the north pins, and the next cycle checks it
against the acknowledged and last sent sequence numbers. The release engine
walks the newly acknowledged entries at up to two per cycle. It reads their
queue numbers from the metadata store, lowers those queues' in-flight counts
and raises the free-entry count. Two consecutive entries lie in different
metadata banks, so both reads of a cycle go to different banks. When the
engine frees the entry that an ack named, it takes a round-trip sample from the
entry's grant timestamp, unless that entry has been read for a replay. The
smoothing, the sampling rules and the window limit are specified in the
Picotee-ERS interface document, sections 5.3 and 7.2. A shared pipelined
multiplier forms rate(q) x srtt for one queue per cycle.

4.3 Flit path
-------------

A new flit is taken into the west input register, which has a skid entry
because qm_flit_ready is registered. The header stage pops the grant FIFO,
counts the sequence number, forms the header, writes the metadata entry and
sends data and address to the replay buffer. A station near the middle of the
die carries the flit on to the output stage at the east pins.

The output stage is a two-entry skid buffer. mac_flit_ready only pops it, and
its occupancy register alone decides, in the same cycle, the advance enable of
the path that feeds it. The path advances while at most one entry is held, so
two entries carry one flit per cycle and absorb a stall. The enable drives the
clock gates of every station on its path. If the enable has to be registered
once more for timing, the output stage needs a third entry.

4.4 Replay
----------

A valid nack freezes the new-flit path where it merges with the replay path.
The replay covers every entry from the nacked sequence number up to the newest
new flit that had entered the output stage, reading one entry per cycle. While
it runs the west input is closed, every station of the new-flit path holds its
flit, and the buffer's one access per cycle is the replay read, so each bank
sees at most one access per cycle. Replayed flits carry the header rebuilt from
the metadata store with the replay flag set.

The replay path advances in lockstep on its enable like the new-flit path. An
SRAM is read only in a cycle in which the path advances, and its output holds
while the path stands, so a replay runs at one flit per cycle without a deeper
output stage. An ack during a replay moves the replay pointer past the
acknowledged entries, and a nack restarts it. A nack whose sequence number is
past the replay end (a nack of S) is an empty replay, and the controller must
not take it as a wrap of the whole sequence space. When the replay ends, the
new-flit path resumes with its held flits.

4.5 Configuration and counters
------------------------------

Registers live in the core domain and are reached through the bridge, one
access at a time. Each queue has a rate, burst, enable and a 32-bit grant
counter. The link has counters of flits sent, flits replayed, acks, nacks and
protocol errors, and read-only views of srtt and the free-entry count.

5 Latency
=========

Both latencies are counted in core cycles without contention, from the edge
that captures the event at the pins to the first cycle in which the flit is
valid at the east pins. The exact counting rule is in the Picotee-ERS
interface document, section 8. The table gives the planned stages, with the
cycle counted from that edge.

=====  ==========================================  =============================================
Cycle  New flit (limit 6)                          Nack to first replayed flit (limit 8)
=====  ==========================================  =============================================
0      west input register                         ack register at the north pins
1      header stage, metadata write                range check
2      middle station, buffer write registers      path freeze, first read address
3      output stage, valid at the east pins        read address in the channel registers
4                                                  SRAM read
5                                                  bank mux completed in the second channel,
                                                   read register
6                                                  station at the east end of the wall
7                                                  output stage, valid at the east pins
=====  ==========================================  =============================================

The new-flit path has three spare cycles and the replay path one. A station
may be added on the new-flit path if placed timing needs it. The replay path
cannot take another, because only one spare cycle remains.

6 Timing budget
===============

At 1.25 ns a stage that starts and ends at a flop keeps about 1,050 ps for
logic and wire (1,250 less 40 of uncertainty, about 100 of clock to output
with its derate and about 60 of setup). An SS gate takes about 40 ps, so this
is 20 to 25 gate levels. A stage that starts at an SRAM loses 240 ps to the
read (218 ps plus the 10% derate) instead of the flop's 100 ps. A hop of
180 um on M6 costs about 100 ps with one repeater, from the platform's layer
resistance and capacitance. The table lists the planned stages, with
estimates that sign-off timing will replace.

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
address to channels                replay controller to the          330 um       300 ps
                                   8 channels
SRAM read to read register         240 ps read, 2:1 mux, 41 um,      41 um        400 ps
                                   completion of the bank mux
read register to east-end station  second channels to the east end   280 um       250 ps
                                   on M6 over the wall
=================================  ================================  ===========  ========

The pick loop is the tightest stage, with about 200 ps to spare. Its design
avoids adders on the grant path (section 4.1). The ack pins are registered
before they fan out to every queue's window state.

Hold is tight only at the macro inputs. Every SRAM input needs 50 ps of hold,
and an SDFHx1 in the FF corner gives about 42 ps of clock to output, so with
10 ps of uncertainty each of the 2,848 timed macro inputs needs about 20 ps of
added delay, about one buffer each. These buffers stand in the channels next
to their macros.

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
high. The pins of every macro lie on its west edge in M4. The read data come
218 ps after the clock, and the inputs need 50 ps of setup and of hold.

Because 2^16 is a multiple of 1,024, the entry of a sequence number stays
continuous across the wrap of the sequence space. At most 1,024 flits are
outstanding, far below 2^15, so the modular range tests are never ambiguous.

8 Protocol models
=================

The link rules and the pick, replay and release pipeline are model-checked in
Murphi before ers_replay and ers_release are written. The models, their sizes,
what they leave out and their results are recorded in the document Picotee-ERS
protocol models. Two rules of the interface come from the link model: a nack
of S is in range and replays nothing, and the far end must repeat its last
word after a quiet round trip. Each counterexample the models find becomes a
testbench run. This section will summarize their results once the models have
run.

9 Floorplan
===========

9.1 Area and outline
--------------------

The outline is a rectangle of about 2:1 with its long axis east-west. Its
height is set by the port pitch, since 128 slices are stacked. The starting
utilization is 52%, counted as cells, taps and macros over the core area. The
cell area below is an estimate of 0.14 um2 for each of 50,000 cells.
The first synthesis will replace it, and the derivation is then repeated with
the same steps. Until then the core area and outline are estimates.

=====================================  ==================================  ============
Quantity                               Derivation                          Value
=====================================  ==================================  ============
replay-buffer macros                   16 x 16.72 x 84.0 um                22,472 um2
metadata macros                        8 x 8.36 x 33.6 um                  2,247 um2
macros                                                                     24,719 um2
cells and taps (estimate)              50,000 x 0.14 um2                   7,000 um2
core area (estimate)                   (24,719 + 7,000) / 0.52             61,000 um2
wall width                             16 x 16.72 + 8 x 8 + 12             343.5 um
core width                             wall width with a 5.7 um margin     355 um
                                       at each end
core height (estimate)                 61,000 / 355                        172 um
aspect ratio                           355 / 172                           2.06
logic band height                      172 - 84                            88 um
=====================================  ==================================  ============

The cells use about 19% of the area that the macros leave, 7,000 of 36,300 um2,
so the band has room for the two 576-bit buses and their repeaters. The outline
is frozen at RTL freeze from the first synthesis.

9.2 Replay-buffer wall
----------------------

The replay buffer forms a wall along the south edge, 84 um deep, one row of 16
macros in slice order from west to east. Each slice group holds banks 0 and 1
as a facing pair (MY, then R0) around one pin channel, then banks 2 and 3 around
a second. Pairs stand back to back. The channels are 8 um wide and hold the
write and read registers, the bank muxes and the hold buffers of their two
macros. The first channel of a group sends its two banks' data 41.4 um east to
the second, which completes the four-way bank mux, so only 512 read wires leave
the wall. The macros block M1 to M4 only, so buses may cross the wall on M5 to
M7, with repeaters only in the channels. The table gives the planned x
positions at the 355 um width.

==============  =================  ==================
Object          West edge (um)     East edge (um)
==============  =================  ==================
slice group 0   5.74               88.62
slice group 1   88.62              171.50
south gate      171.50             183.50
slice group 2   183.50             266.38
slice group 3   266.38             349.26
==============  =================  ==================

Within a group starting at x0, the macros and channels follow in this order:
bank 0 (MY) at x0, channel A at x0 + 16.72, bank 1 (R0) at x0 + 24.72, bank 2
(MY) at x0 + 41.44, channel B at x0 + 58.16 and bank 3 (R0) at x0 + 66.16.

9.3 Logic band
--------------

The logic band above the wall holds the control. The pick stage and queue
state sit in its north-west corner, against the qm\_ pins and under the ack\_
pins. The release engine, window and replay controller sit east of them along
the north edge. The eight metadata macros stand in four facing pairs against
the top of the wall, west of centre, between the header stage and the release
engine. The output stage sits along the east edge, and the AHB bridge above
the gate. The qm\_ and mac\_ pins put the descriptor or header at the north end
and the data bits below it from bit 511 down to bit 0, on the same heights on
both edges, so each bus lane runs straight across the die.

9.4 Bus plan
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
tracks, about 984 after the router's adjustment and before power straps. The
512 replay-read wires use about half of them. Running a two-way mux in each
channel instead would have needed 1,024.

10 Clock tree
=============

The core_clk tree starts at its pin in the middle of the north edge. The SRAM
clock pins hang on the register tree next to their channel registers, not on a
separate macro tree, so each macro and its registers see nearly the same
arrival. Registers at the ports are balanced to their mean arrival, which the
port budgets of section 3.1 count from. Clock gates are ICGs with their test
enable on scan_en. The fab_clk tree starts at its pin in the south gate and
serves only the fabric side of the bridge, which stands above the gate. The
clock arrival that the chip must provide is stated in the Picotee-ERS
integration notes, section 5.

11 Power
========

The grid uses M1 and M2 rails, M5 and M6 straps in the band and over the
macros, and a mesh on M8 and M9, which carry no signal. It is fed at the bump
sites given in the Picotee-ERS integration notes, section 4, not along every
strap. The static drop stays within 3% on each rail, which is 21 mV at the
typical supply of 0.70 V. For the analysis each 256x128 macro draws 3 mW and
each 128x64 macro 1.5 mW, 60 mW for all macros, and the cells draw what the
workload run gives. One VDD row and one VSS row of the block's bumps lie over
the wall, where 48 mW of the macro power is drawn. SLVT cells are at most 35% of all
cells.

12 Scan
=======

Scan uses 16 chains, stitched by placement and balanced in length. At the
estimated 10,000 flops a chain holds about 630 flops and loads in 6.3 us at 100 MHz. A
chain crosses from one clock domain to the other at most once, through a
lockup latch, and no chain ends on the first stage of a synchronizer. Flops
are mapped to DFFHQN and swapped to SDFH, whose only output is QN, so the
chains invert. scan_out is held low while scan_en is low.

13 Size
=======

The table gives the cell estimate at 16 queues. The first synthesis
replaces it, and NUM_QUEUES is then set so that the count comes nearest
50,000.

==================================  ==========
Part                                Cells
==================================  ==========
queues (16)                         24,000
flit path and buffer channels       15,000
release, window and replay          5,000
bridge and registers                4,000
hold buffers at macro inputs        3,000
total (estimate)                    51,000
==================================  ==========

The hold buffers were missing from the first estimate. They follow from the
count of timed macro inputs in section 6.
