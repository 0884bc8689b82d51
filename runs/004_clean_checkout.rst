.. ---------------------------------------------------------------
.. 004_clean_checkout.rst  Flow and checks from a fresh clone
.. ---------------------------------------------------------------

Flow from a fresh clone
=======================

A fresh clone of main at db0eb29 ran
``make place check-floorplan check-floorplan-cases flow-check-cases`` with
``BUILD`` pointing at an empty folder and ``THREADS=8``, while other jobs kept
the machine's load near 10. Every target passed, and the placed timing equalled
run 003 (func WNS +59.4 ps, shift +1154.6 ps), so the flow repeats from its
own files.

The wall time of each stage is listed below, from ``times.txt``.

==========================  ========
stage                       time (s)
==========================  ========
synthesis                   79
floorplan                   7
power grid                  73
placement                   310
timing report               21
all targets with checks     536
==========================  ========

Placement took 196 s in run 003 on a quieter machine. The three floorplan
cases were rejected by the check and the four flow cases stopped their stage
with FLW-0001, FLW-0002, FLW-0003 and FLW-0006. ``flow-early`` was not part of
this run (53 s in run 003).
