.. ---------------------------------------------------------------
.. 021_clock_targets_trials.rst  Hold cells at their causes, clock tree and global route
.. ---------------------------------------------------------------

Hold cells at their causes, clock tree and global route
=======================================================

Each trial below ran the clock-tree, shift-hold and global-route stages
(``GR_ONLY=1``) on the scan database of the RTL named, with the thread count
given, and is judged against the baseline of run 020 (ec30eb8). Trial A
started from the scan database of b0ab0d8 without the sliced header (the
middle and east-end stations sliced), every later trial from that of b0ab0d8
with the header sliced too. Hold cells are counted by
``scripts/hold_cells.tcl`` in each stage's database.

Causes and changes
------------------

* Scan order. The chains are stitched again on the built tree by
  ``flow/scripts/scan_order.tcl``: the flops of one leaf in sequence, and
  leaves joined in a depth-first walk of the tree, each hop scored by its
  gap and by the hold that its two clock paths lose after the common path's
  credit. The 16 chains stay balanced (664 or 665 flops), with the one
  lockup latch and no chain ending on a synchronizer's first stage. The
  re-stitch runs in a session of its own (``cts_repair.tcl``): run inside
  the tree stage after its edits, the repair that follows the re-stitch
  stopped on signal 11 in ``RepairDesign::repairDriver`` (trials C and D).
  ``scripts/scan_shift_sim`` passed on the netlist written after the re-stitch
  of trial E (SCAN PASS, 16 chains, 10,638 flops).
* Station clock gates. The middle and east-end stations and the header stage
  now have one gate for each slice group and one for the header word
  (b0ab0d8). Their branches' average sink wire fell from 128.5, 163.2 and
  67.9 um to 6.3 to 32.2 um (trial E's clock-tree log). The tree builder
  then left some groups late, middle group 1 by 31.4 ps at FF, so
  ``balance_gates`` (``flow/scripts/clock_targets.tcl``) moves each gate a
  tree level up, or gives it a buffer of its own, until its registers lie
  within 8 ps of the register mean (stations) or of the input slots plus
  10 ps (header groups) at FF.
* Header margin. With the header balanced, the 30 ps of extra hold
  uncertainty on its 1,134 clock pins is off (``station_hold_extra`` 0).
* Port registers. The input-slot gates move up and the output-stage gates
  take a buffer toward -30 and +25 ps at FF, within 45 ps at both corners.
* Macro clocks. Each macro's clock buffer moves to the free tree net that
  clocks it 60 ps (FF) ahead of the registers feeding it, within reach of its
  buffer, keeping 60 ps of setup slack on its inputs.

Results
-------

Trial A (7 threads for global route, 6 before) had the middle and east-end
stations sliced, the header single, no scan re-stitch, the port and macro
targets and no station balancing. Trial B had everything of the list above
(7 threads). Trial C kept the scan re-stitch, the sliced header and the
balancing of the header and station gates, and dropped the port and macro
targets (8 threads). Trial D is trial C with the buffers for sinks behind a
macro that have no sibling leaf (a0e89de, 7 threads).

The table gives the hold cells after each stage and the global-route
figures, against run 020.

==================================  =========  =========  =========  =========  =========
Figure                              run 020    A          B          C          D
==================================  =========  =========  =========  =========  =========
hold cells, clock tree              6,222      3,088      1,621      2,103      2,106
hold cells, shift hold              6,464      3,767      1,726      2,228      2,231
hold cells, global route            7,716      5,145      3,605      3,173      2,882
of them scan inputs                 2,722      1,906      144        128        124
of them header stage                2,466      602        779        703        497
of them port inputs                 1,419      1,209      1,094      1,458      1,408
of them macro inputs                759        768        1,259      620        590
setup at SS, global route           +27.6 ps   +8.7 ps    -1.2 ps    +20.5 ps   +16.2 ps
hold at FF, global route            -4.7 ps    -12.0 ps   +8.7 ps    +6.8 ps    +6.6 ps
clock pins over 55 ps at SS (GR)    1          3          46         40         1
==================================  =========  =========  =========  =========  =========

Run 020's global-route hold includes the 30 ps of station margin, which
the later trials no longer apply.

What the trials showed:

* The scan re-stitch takes the scan-input cells from 2,722 to 144 (trial B)
  and the SI wire from 26,901 to 22,905 um. Its own check found 16 chains
  of 664 or 665 flops and one lockup latch.
* The sliced header with its balanced gates and no extra margin takes the
  header cells from 2,466 to 779 (trial B).
* The port targets moved the input-slot gates onto level-1 nets of the tree:
  port-input cells fell to 555 at the clock tree (1,091 in run 020), but at
  global route both gates read 215 ps of clock-pin slew at SS and the cells
  came back to 1,094. A buffer of its own beside each gate, or beside the
  net's driver, cost more delay than the level saved (slot 0 went from +13.6
  to +15.8 and +16.2 ps at FF), so the moves were taken back in trial C.
* Trial C, without the port and macro targets, ended global route with
  3,173 hold cells and setup at +20.5 ps. Its macro-input cells stayed at
  620, and the global-route repair in shift mode added 520 cells on the
  inputs of slot 0, whose gate stood 14.5 ps after the mean at FF. Its 40
  clock pins over 55 ps are the flops of the header word's group (worst
  header_meta[24], 100.0 ps at SS), which the tree stage had listed as
  behind a register file with no sibling leaf to move to. The tree stage
  now gives such sinks a buffer of their own: in trial D 63 sinks took 8
  buffers, one clock pin stood over 55 ps at global route (58.6 ps, a gate
  of the middle station), and the hold cells ended at 2,882 with setup at
  +16.2 ps. Port inputs (1,408, 469 of them from the shift-mode repair at
  slot 0) and macro inputs (590) are now the largest groups.
* The macro targets moved the macro clock buffers onto nets up to 45 um away,
  near the root. At the clock tree the macro-input cells fell to 209, and at
  global route they rose to 1,259, and the SRAM of slice 1, bank 1 missed
  setup by 1.2 ps at its address. The placement estimate of those long
  clock wires does not hold at global route, so trial C leaves the macro
  clocks as in run 020.

Attempts that stopped
---------------------

* A trial that moved the single header gate up the tree after the input
  slots' target of -30 ps at FF, as far as the root net, moved the misses
  on to the middle station (187 endpoints below 10 ps, worst -72.4 ps) and
  the buffer write registers (206, worst -49.4 ps), which the header feeds.
  The header gates now follow the slots with 10 ps of lag.
* Two trials that ran the scan re-stitch inside the tree stage stopped on
  signal 11 in ``RepairDesign::repairDriver``. In a session of its own, on
  the same database, the re-stitch ran clean.
* A trial that gave a moved gate a repeater without taking it back when it
  gained nothing chained four repeaters on slot 0's gate (+13.6 to +23.8 ps
  at FF). Another stopped on FLW-0086 when it looked up a repeater by the
  name it had asked for, which insert_buffer does not keep.
