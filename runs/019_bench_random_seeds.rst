.. ---------------------------------------------------------------
.. 019_bench_random_seeds.rst  Bridge acknowledge check from random starts
.. ---------------------------------------------------------------

Bridge acknowledge check from random starts
===========================================

``make bench-random`` builds the bench once with Verilator and runs every
bench item from random initial state (``+verilator+rand+reset+2``) at each
seed, 4 runs at a time. On ec30eb8 every run of seeds 7 and 14 stopped on
the bridge check ack_rises_under_request, which was gated by the first
fabric reset only. This record reads the two failures, gates the check on
the core reset as well, and adds both seeds to the CI set. The bench builds
were made from the checkout of ec30eb8 with the bridge change, while the
sliced stations (ers_sliced_station.sv, used by ers_slice.sv) were being
edited in the same checkout.

Cause
-----

Both seeds fail on the first fabric edges, long before the first AHB
transfer:

::

    test=workload.seed7   [4000] %Error: ers_ahb_bridge.sv:295: Assertion failed in ers_slice_tb.dut.u_ahb_bridge.ack_rises_under_request: 'assert' failed.
    test=workload.seed14  [7000] %Error: ers_ahb_bridge.sv:295: Assertion failed in ers_slice_tb.dut.u_ahb_bridge.ack_rises_under_request: 'assert' failed.

The log gives no more than this. A VCD trace of the bench stops Verilator
with an internal error (``V3Localize.cpp:210: AstVarRef not under
function``), so a probe module was bound into the bridge, outside the
repository, to print the values that each clock edge samples. The fabric
clock rises at 1.65, 4.15 and 6.65 ns, the core clock every 1.25 ns from
0.625 ns.

::

    seed 7
       0.001 init  ack=0 ack_sync.first=1 ack_sync.q=0
       0.625 core sampled: core_rst=1 ack=0 busy=1 armed=1 req_sync=0 reg_ack=0
       1.650 fab  sampled: fab_rst=1 fab_reset_seen=0 req=0 ack=0 first=1 ack_sync=0 core_rst=1
    seed 14
       0.001 init  ack=1 ack_sync.first=0 ack_sync.q=1
       0.625 core sampled: core_rst=0 ack=1 busy=1 armed=0 req_sync=0 reg_ack=1
       1.650 fab  sampled: fab_rst=0 fab_reset_seen=0 req=1 ack=1 first=0 ack_sync=1 core_rst=1
       1.875 core sampled: core_rst=1 ack=1 busy=0 armed=0 req_sync=1 reg_ack=0
       4.150 fab  sampled: fab_rst=1 fab_reset_seen=0 req=0 ack=0 first=1 ack_sync=0 core_rst=1

At seed 7 the core side is reset at the first core edge and ack is low
throughout. The first stage of the acknowledge synchronizer powers up high,
so ack_sync rises at 1.65 ns. The same edge sets fab_reset_seen, and at
4.15 ns the check sees the rise with req low. At seed 14 the core reset
register reads low at the first core edge, so ack stays high from its
random start (busy and reg_ack high) until 1.875 ns. The synchronizer
takes it at 1.65 ns and shows it at 4.15 ns, the edge that sets
fab_reset_seen, and the check fails at 6.65 ns. In both cases ack_sync
shows a value from before the core reset, which no request of the fabric
side caused.

Fix
---

The check now also waits for the core side. A simulation-only flag,
core_reset_seen, is set at the first core edge with core_rst high, and a
4-bit shift register on the fabric clock carries it over. ack_sync can show
a value from before the core reset on the first two fabric edges after it,
and $rose compares with the edge before, so the check starts no earlier
than the fourth fabric edge. Verilator reads a ``disable iff`` condition at
the edge before the update (a small test showed a flag set by one edge
enabling the check from the next), so in this bench the check starts on
the fifth. In the build of the bad copy described under Results, a probe
printed the opening at 11.65 ns for seed 7 and 14.15 ns for seeds 2 and
14, before the bench releases the core reset pin at 15.3 ns. Everything
new is in the simulation-only region (``ifndef SYNTHESIS``), and the
bridge has no new port.

hold_stable_unless_raised keeps the fabric gate only. The held copy is
written only when raise is high, and the property reads raise at the same
edge, so it cannot fail on a core value from before the reset.

Results
-------

The table gives the runs of ``make bench-random`` before and after the
change. Each seed has 12 bench items.

================================  ===============  ====  ======  ==========================
Case                              Seeds            Runs  Passed  Time (build, runs)
================================  ===============  ====  ======  ==========================
before, ec30eb8                   7, 14            24    0       2 min 05 s (125 s, 0 s)
after                             1 to 16          192   192     3 min 13 s (125 s, 68 s)
after, CI set                     2 7 9 10 14      60    60      2 min 30 s (128 s, 22 s)
================================  ===============  ====  ======  ==========================

After the change every one of the seeds 1 to 16 passes 12 of 12.
``BENCH_RANDOM_SEEDS`` in mk/tb.mk is now ``2 7 9 10 14``.

To show that the gated check still fires, the fabric side of a copy of the
bridge was made to drop req when the first synchronizer stage rises, one
edge before ack_sync does. At seeds 2, 7 and 14 (items registers and
workload) every run stopped on ack_rises_under_request at ``[44000]``, on
the first register access. ``make prove-bridge`` still passes (mutant 106
proved in 25 s, its failing twin differs at step 32).

Netlist
-------

The netlist was synthesized from an export of ec30eb8 and from the same
export with only the changed bridge, by ``make synth THREADS=4``. Both
netlists have the checksum below.

==========================  ==================================
Netlist                     md5 of 1_synth.v
==========================  ==================================
ec30eb8                     7819feebe13eef0bf5cc87628e445301
ec30eb8 with the change     7819feebe13eef0bf5cc87628e445301
==========================  ==================================

The bridge alone, read by read_slang with ``-D SYNTHESIS`` and written as
RTLIL without source attributes, is also the same before and after
(51c80811adb091849540d1ca41cf6979). Read with ``--no-synthesis-define
--ignore-assertions``, the two differ, so this comparison does see the
simulation-only code once it is parsed.

Not checked
-----------

Only Verilator ran the bench. A simulator that reads ``disable iff`` at the
current value starts the check one fabric edge earlier, which is still
after ack_sync and its earlier sample are clear of the reset.

Commands
--------

::

    make bench-random BUILD=<build> BENCH_RANDOM_SEEDS="7 14" BENCH_RANDOM_DIR=<build>/bench_random_before
    make bench-random BUILD=<build> BENCH_RANDOM_SEEDS="1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16"
    make bench-random BUILD=<build>
    make synth BUILD=<build> THREADS=4
    make prove-bridge BUILD=<build>
