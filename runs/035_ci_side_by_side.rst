.. ---------------------------------------------------------------
.. 035_ci_side_by_side.rst  CI steps side by side within eight threads
.. ---------------------------------------------------------------

CI steps side by side
=====================

``.ci/run`` calls ``make ci THREADS=8``. That target ran its steps one after
another, with all eight threads for each step. On a clean clone of 580c2ed
with an empty HOME it took 2,094 s, close to the 40-minute limit, and
main's last CI log reads 2,119 s. The steps now run side by side, each with
a fixed share of the eight threads. They run the same checks, seeds, cases
and mutants in 10 to 11 minutes. Only ``mk/ci.mk`` changed.

Cause
-----

Most of the time went to compiling and waiting, not to checking. Every
Verilator model of the bench puts the bench's main process into one C++
file of about 20 MB (``Vbench___024root__0_long0.cpp``). That file takes
about 7 minutes to compile on one core, whatever ``-j`` is. The sign-off run
builds three such models, for bench, coverage and mutants, and gives each
build four of its cores. It starts a build only while it has a core left,
so at ``-j 8`` the mutants' model had to wait for the bench's. The output of
the run on 580c2ed shows the delay:

::

    PASS  bench        16 of 16 items passed, 485 s
    PASS  coverage     3 of 3 items passed, 485 s
    PASS  mutants      2 of 2 items passed, 934 s

The bench and coverage models compiled from 19:19 to 19:26 and 19:27. The
mutants' model compiled from 19:26 to 19:33, and the mutants' proofs and
runs took the last 90 s. ``bench_random`` then built its own model in 397 s
(the same kind of file, at ``-O0``) and ran its 60 runs in 13 s. Placement
used 1.8 cores on average at 8 threads (473 s of processor time in its first
259 s). For most of the run, one or two cores were busy and eight were
reserved.

Fix
---

``--only`` now splits the sign-off run into three runs, so that the three
models compile at the same time. ``ci-function`` runs lock, design and
bench, and ``ci-coverage`` and ``ci-mutants`` run the other two checks. Each
run has its own output folder. Each step gets a share of the threads. A step
that reads another step's results waits for it, and it fails without
running when that step failed. The table lists the shares at
``THREADS=8``.

=========================  =======  ===================================
Step                       Threads  Starts after
=========================  =======  ===================================
release-copy               1        start
ci-function                1        release-copy
ci-coverage                1        release-copy
ci-mutants                 2        release-copy
bench-random               1        release-copy
prove-bridge               1        bench-random (takes its thread)
place                      3        start
flow-check-cases           1        place
flow-early                 1        place, release-copy
check-floorplan            1        place
check-floorplan-cases      1        place, check-floorplan (takes its thread)
=========================  =======  ===================================

At no time do the running steps take more than eight threads.
``release-copy`` is a step of its own because five steps read the patched
copy, and its script empties the copy's folder before it writes the copy
again. A step that waits for another step gets that step's files as old
files (``make -o``). For example, the four steps after placement get
``build/flow/3_place.odb`` this way, so that no two makes run the same
content stamp at once. The stamps themselves are unchanged. Each step writes
its log to ``build/ci``. The logs are printed in the order of the steps,
each as soon as it and the steps above it are done. The run ends with a
table that gives the start, end and wall time of every step and the total,
then the list of failed steps and the count.

Results
-------

The table gives the wall time of each step in seconds. The before run is
a clean clone of 580c2ed with the old ``ci.mk``. The after runs are clean
clones with the new ``ci.mk``, one of 580c2ed and two of 0ebc6a2. Steps
that ran side by side overlap, so the total is the only measure of the
run's length. In the old ``ci.mk``, ``ci-function`` also ran coverage and
mutants.

=========================  ========  ========  ========  ========
Step                       580c2ed   580c2ed   0ebc6a2   0ebc6a2
                           before    after     run 1     run 2
=========================  ========  ========  ========  ========
release-copy                                   1         0
ci-function                935       428       430 F     437 F
ci-coverage                          507       497 F     514 F
ci-mutants                           587       433 F     465 F
bench-random               411       508       489 F     492 F
prove-bridge               33        37        28        30
place                      480       477       472       500
flow-check-cases           131       147       155       166
flow-early                 55        64        50        59
check-floorplan            7         10        6         8
check-floorplan-cases      42        47        39        44
total                      2,094     626       628       668
steps passed               8 of 8    10 of 10  7 of 11   7 of 11
=========================  ========  ========  ========  ========

F marks a failed step. The placement step is the same in every run, and
``times.txt`` gives its stages in seconds.

==========  ========  ========  ========  ========
Stage       580c2ed   580c2ed   0ebc6a2   0ebc6a2
            before    after     run 1     run 2
==========  ========  ========  ========  ========
synthesis   79        83        78        77
floorplan   8         7         8         8
power grid  88        86        85        81
placement   286       274       280       313
report      19        24        20        21
==========  ========  ========  ========  ========

Every run shared the machine with other jobs. During the before run, a
36 GB routing run on eight threads and a bench build were also running.
A routing run on eight threads, a bus report, and the model builds and
mutant runs of another checkout ran beside the runs of 0ebc6a2. This moved
the step times by some tens of seconds. In those two runs, the processes of
the CI run used at most 8.9 GB.

What still takes the time
-------------------------

The flow is now the longest chain. Synthesis, floorplan, power grid and
placement take about 480 s, of which placement takes 270 s to 315 s. The
scan stitch and the flow's bad inputs then take 150 s to 170 s in
``flow-check-cases``, which runs its 35 cases one after another. On the RTL
side, each of the three model compiles takes about 7 minutes. With passing
benches, the mutants' proofs on two cores add almost 3 minutes (587 s in
the run of 580c2ed). More threads help neither side much, because placement
uses about two cores and each compile uses one.

Failed and not checked
----------------------

On 0ebc6a2, both runs failed in the bench, the same way each time. The
patched copy's RTL no longer counts a nack that arrives while nothing is
outstanding, but the bench still expects the old count:

::

    fail run/test=bad_acks: BENCH FAIL NACKS (0x01c) reads 0x00000002, expected 0x00000003
    fail run/test=resets: BENCH FAIL NACKS (0x01c) reads 0x00000000, expected 0x00000001

So ``ci-function``, ``ci-coverage``, ``ci-mutants`` and ``bench-random``
fail, and each names these two runs. The mutants check stops once a run
without a mutant fails, so its times on 0ebc6a2 are shorter than those of
a passing run. Only the run of 580c2ed shows the new ``ci.mk`` with every
step passing.

The lock check compares the project with the locked files of the
specification, which a clone under ``/tmp`` cannot reach, so lock was N/A
in every run here. ``flow-early`` ran ``signoff run --early`` without
``-j``, so for about a minute it could take every core of the machine. It
now passes ``-j $(THREADS)``, its share.

Run on the landed flow
----------------------

``.ci/run`` with an empty HOME on a clean clone of 942e4ba, which has the
bench and model patches, the metal cases and ``-j`` on ``flow-early``,
passed 11 of 11 steps in 834 s, beside a whole sign-off run at eight jobs:

=========================  ======  ======
Step                       Wall s  Result
=========================  ======  ======
release-copy               0       pass
ci-function                645     pass
ci-coverage                754     pass
ci-mutants                 832     pass
bench-random               724     pass
prove-bridge               36      pass
place                      560     pass
flow-check-cases           178     pass
flow-early                 164     pass
check-floorplan            8       pass
check-floorplan-cases      42      pass
total                      834
=========================  ======  ======

Commands
--------

::

    git clone <repository> <clone>
    ln -s <empty folder> <clone>/build
    cd <clone>
    env -i PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
        TERM=dumb HOME=/nonexistent .ci/run
