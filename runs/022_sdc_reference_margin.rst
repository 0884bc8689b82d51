.. ---------------------------------------------------------------
.. 022_sdc_reference_margin.rst  Port budgets' reference register and the repair margin
.. ---------------------------------------------------------------

Port budgets' reference register and the repair margin
======================================================

This record measures how far the hold that the repairs see stands from the
hold that sign-off reads, on the routed database of run 020 (ec30eb8), and
judges two changes at global route against the baseline table of run 020.

Measurement on run 020
----------------------

``scripts/hold_estimate.tcl`` (``make hold-estimate``) reads run 020's
``6_final.odb`` with the flow's two corners and the func SDC, and writes the
hold slack at FF of every endpoint below 40 ps, under the placement estimate
(the estimate of the clock-tree and shift-hold repairs) or under the FF SPEF
that run 020's sign-off extracted. The netlist is the same in all three
sessions; only the parasitics and the order of reading differ.

The SDC's port budgets name, by ``at_mean_arrival``, the register whose clock
arrival is nearest the mean when the SDC is read. Every stage after the tree
read its SDC before it estimated any parasitics, so the reference was chosen
on bare wires; sign-off reads its SDC after the SPEF.

=====================================  ==================================================  ==========
Session                                core_clk reference register                          off the FF mean
=====================================  ==================================================  ==========
placement estimate, SDC read before    ``u_replay_buffer.g_slice[2].g_bank[0].u_sram.wdata[62]``  -13.55 ps
placement estimate, SDC read after     ``u_ingress.grant_fifo_q[3][14]``                         -1.25 ps
=====================================  ==================================================  ==========

With the reference 13.55 ps before the mean, every qm_ input's ``-min 0``
arrives 13.55 ps earlier in the flow's timing than in sign-off's, and the
repairs padded every input-slot bit for about 12 ps of hold that sign-off
does not ask. The same holds in shift mode, whose SDC chose its own
reference, and is where the global-route repair padded slot 0 (469 cells in
trial D of run 021).

For the register endpoints (the input slots left out, since their budgets
move with the reference: in the SPEF session only the FF corner has
parasitics, and the reference it chose stood 7.51 ps after the FF mean), ``scripts/hold_compare`` gives how much worse the
extraction reads each endpoint that the placement estimate reads below
20 ps: 5,222 endpoints, at most 9.11 ps worse
(``u_replay_buffer.g_slice[1].g_bank[2].u_sram.wdata[0]$_DFF_P_/SI``),
99.9th percentile 5.04 ps, 99th 2.77 ps, median 0.03 ps. The repair's 10 ps
margin over the SDC's uncertainty covers the worst of these, so it stays at
10 ps. The global-route estimate was not measured: ``read_guides`` gives no
parasitics (GRT-0008), and the full flow does not keep the global-route
database.

Changes judged
--------------

* Margin 5 (trial M5). The clock-tree database of release candidate 1
  (below), then ``cts_repair``, shift hold and global route with
  ``hold_repair_margin`` 5, at 6 threads.
* SDC after the estimate (7e1f527). ``cts.tcl`` on the built tree,
  ``cts_repair.tcl``, ``shift_hold.tcl`` and ``route.tcl`` estimate the
  placement parasitics before they read the SDC.

Release candidate 1 was a whole ``make signoff THREADS=8 BACKEND_THREADS=8
SIGNOFF_ARGS="-j 8 --record"`` of 5933de6 from a fresh clone into an empty
build folder. It was stopped 49 min 54 s into its detailed route (35.6 GB,
peak 38.7 GB), once the cause above was found. Its clock-tree, shift-hold
and global-route repairs had inserted 2,106, 125, 183 and 469 hold cells,
and global route ended with setup at +16.19 ps and hold at +6.60 ps: the
figures of trial D of run 021, which ran the same stages at 7 threads.

Release candidate 2 is the same command on 7e1f527, from a fresh clone into
an empty build folder. Its figures below are read from its logs and stage
databases up to global route. It was stopped in the first optimization
iteration of its detailed route (16,355 violations after the initial pass,
which took 19 min 15 s at a peak of 37.5 GB; run 020's initial pass ended
with 15,956), since it could not finish with its sign-off inside the
session's window, so it gives no figure after global route. The full flow keeps no global-route database, so its
global-route cells are the repair's count in ``5_route.log`` (62, all in
func), added to the shift-hold database's count by group.

On the clock-tree database of candidate 2, the core_clk reference register
read on bare wires stood 2.39 ps after the FF mean, and 0.92 ps before it
when read after the placement estimate (``scripts/hold_estimate.tcl``).
Candidate 2's budgets therefore start 3.3 ps earlier than they would have
with the old order. Its clock-tree repair saw port inputs down to -62.7 ps
(-56.0 ps in candidate 1) and inserted 2,260 cells (2,106). The shift-mode
repair at global route found no violation, where trial D's padded 559 slot-0
endpoints that stood between +1.2 and +10 ps in the estimate.

Results
-------

Hold cells from ``scripts/hold_cells.tcl`` in each stage's database,
except candidate 2's global-route line (see above).

==================================  =========  =========  =========  =========
Figure                              run 020    D (021)    M5         RC2
==================================  =========  =========  =========  =========
hold cells, clock tree              6,222      2,106      1,402      2,260
hold cells, shift hold              6,464      2,231      1,511      2,369
hold cells, global route            7,716      2,882      2,335      2,431
of them port inputs                 1,419      1,408      1,175      1,077 (shift)
of them macro inputs                759        590        481        589 (shift)
of them header stage                2,466      497        558        398 (shift)
setup at SS, global route           +27.6 ps   +16.2 ps   +7.5 ps    +12.9 ps
hold at FF, global route            -4.7 ps    +6.6 ps    +0.2 ps    +9.0 ps
clock pins over 55 ps at SS (GR)    1          1          1          1
global-route overflow               0          0          0          0
==================================  =========  =========  =========  =========

Candidate 2's one clock pin over 55 ps is the clock gate of the middle
station's group 0 (61.6 ps at SS in the flow's estimate; 58.6 ps in trial
D). The sign-off limit on clock slew is 60 ps at TT. In candidate 2's
shift-hold database that gate hangs on ``delaynet_6_core_clk``, a net of the
root's delay chain driven by one BUFx12 at x 75.3 um, which also feeds two
far-sink buffers at x 17.7 and 151.4 um. The delay chain is still built
(``delaybuf_6`` to ``delaybuf_11`` on the paths read here), and the far-sink
split that puts loads 134 um apart on it has not been changed. The 1.0
clock slew of 31.7 ps at TT is therefore not expected to hold in 1.1.

Trial M5 took 547 cells off trial D but ended global route with 0.2 ps of
hold at FF in the flow's own timing, inside the 9.11 ps by which the
extraction read register endpoints worse than the estimate, and with 8.7 ps
less setup. The margin stays at 10 ps.

Port inputs
-----------

The worst input-slot path of candidate 2's clock-tree database before repair
(``qm_flit_data[27]`` to slot 0, -49.6 ps at FF under the placement
estimate) shows where the port cells come from. The budget starts at the
reference register's early arrival (216.3 ps, through the register tree's
root delay chain) and slot 0 captures at its late arrival (263.3 ps, through
a separate branch of the tree with a 44.9 ps far-sink buffer ahead of the
slot's clock gate). The two paths share only the clock port, so the
pessimism removal gives nothing back. The midpoints at FF are 231.8 ps for
the register mean, 245.4 ps (median) for slot 0 and 226.2 ps for slot 1.
With equal midpoints, the early/late derate on about 230 ps of insertion,
the 10 ps of uncertainty, the hold time and the 10 ps margin still leave
about 35 ps to pad on each of the 1,118 slot bits, less the input path's
13 ps. Only an earlier slot clock removes these cells. Three attempts at
that are recorded in run 021. The group stays at 1,077 cells (candidate 2,
shift-hold database).

Tools
-----

``make hold-estimate`` runs ``scripts/hold_estimate.tcl`` three times on the
final database (placement estimate with the SDC read before and after it,
and the sign-off FF SPEF) and then ``scripts/hold_compare``. The figures
above were made by the same scripts, called by hand on run 020's
``6_final.odb`` and sign-off SPEF and on candidate 2's ``4_2_tree.odb``;
``make hold-estimate`` on run 020's database and SPEF gave the same
figures.
``scripts/hold_compare`` stops on an unparsed line: it was run by hand on
``tests/cases/hold_compare_unparsed.tsv`` and failed as expected. The case
is in ``tests/cases/run_cases`` (``make check-cases``), which needs a routed
build and was not run at this commit.
