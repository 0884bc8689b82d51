.. ---------------------------------------------------------------
.. 020_hold_clock_baseline.rst  Hold cells and clock power of the 1.0 layout
.. ---------------------------------------------------------------

Hold cells and clock power of the 1.0 layout
============================================

This record is the baseline against which every attempt to recover hold
cells and clock power is judged. It rebuilt ec30eb8 from a fresh clone into
an empty build folder with ``make signoff THREADS=8 BACKEND_THREADS=8
SIGNOFF_ARGS="-j 8"``. The run took 2 h 43 min beside other work and ended SIGNOFF PASS
with 28 checks passing (the lock check is not applicable in a clone outside
the work tree). The figures read from it equal run 018's: setup +43.3 ps at
SS, hold +2.9 ps at FF, clock slew 31.7 ps, VSS drop 2.93%, 9,807.4 um2 of
cells and 162.84 mW.

Hold cells by stage
-------------------

The hold cells were counted in the saved database of each stage
(``4_2_cts``, ``4_3_shift_hold``, ``5_route``, ``5_eco``, ``6_final``) by
``make hold-cells``, which runs ``scripts/hold_cells.tcl`` on each. It takes
the cells by the names the repairs give them (``hold*``, the placement's
``hold_site_*`` placeholders left out) and puts each in the group of the
endpoint that it serves: the registers and macro pins reached from its
output through at most twelve gates, or the port that feeds it. The
global-route stage repairs before its detailed route, and the ECO only swaps
thresholds, so the routed, ECO and final databases hold the same cells.

The table gives the cumulative count after each stage.

========================  ==========  ===========  =============  ======  =======
Group                     clock tree  shift hold   global route   ECO     final
========================  ==========  ===========  =============  ======  =======
scan inputs               2,358       2,365        2,722          2,722   2,722
header stage              1,952       1,952        2,466          2,466   2,466
port inputs               1,091       1,194        1,419          1,419   1,419
macro inputs              747         748          759            759     759
buffer write registers    8           8            87             87      87
middle station            0           0            2              2       2
east-end station          58          58           119            119     119
other                     8           139          142            142     142
total                     6,222       6,464        7,716          7,716   7,716
area (um2)                635.0       659.7        787.0          787.0   787.0
========================  ==========  ===========  =============  ======  =======

Of the final 7,716 cells, 7,699 are HB4xp67 and 17 BUFx2, 8.0% of the
9,807.4 um2 of cells.

Before the clock-tree repair, the endpoints below its 10 ps margin were:

::

    hold endpoints below 10 ps, func, before hold repair
      east_end           94  worst   -19.3 ps
      header_stage      574  worst   -35.7 ps
      macro_inputs     1061  worst   -49.5 ps
      port_inputs      1102  worst   -63.7 ps
      scan_inputs      1490  worst   -78.7 ps
    [INFO FLW-0072] hold uncertainty 40 ps on 1134 header and middle station clock pins

Clock arrivals
--------------

The arrivals were read on the clock-tree database with placement
parasitics, as offsets from the mean over the 10,523 registers of core_clk
(431.8 ps at SS, 255.0 ps at FF).

=================================  ================  ================  ==========
Registers                          at SS             at FF             x (um)
=================================  ================  ================  ==========
input slots (1,118)                +2.7 ps           +4.5 ps           3 to 15
header stage (575)                 +17.7 ps          +30.0 ps          12 to 116
middle station, slice groups 0-3   +14.7 to +35.4    +15.6 to +36.9    59 to 337
east-end station, groups 0-3       -66.6 to -22.5    -41.7 to -1.9     63 to 335
output stage (1,119)               -19.0 ps          -10.9 ps          345 to 352
=================================  ================  ================  ==========

The header stage was clocked 25.5 ps after the input slots at FF, which is
what the 30 ps of extra hold margin on its clock pins stood for. Each
station's bits stand in columns over their own slice group (middle station
group 1 at x 142 to 155 um, group 2 at 242 to 255 um), while its single
clock gate reached all of them.

The macros hang on the free tree next to their nearest sink, and for several
the nearest sink was a clock gate high in the tree. The SRAMs of slice 0
and slice 3 were clocked 55 to 75 ps before their write-data registers at
FF, and those of slices 1 and 2 within 20 ps of theirs. The views ask for
50 ps of hold at every input, so the 759 macro-input cells serve the banks
of slices 1 and 2 (and a few register-file pins).

Clock tree and power
--------------------

The tree builder reported these average sink wires:

::

    "core_clk_regs"                   124.86 um   dummy loads 399
    "u_middle_station.gated_clk"      128.52 um   dummy loads 44
    "u_east_station.gated_clk"        163.15 um   dummy loads 49
    "u_ingress.u_header.gated_clk"     67.87 um   dummy loads 47
    "u_ingress.g_slot[0].u_slot..."    34.74 um   dummy loads 4

The workload run of the sign-off gave (the macro power is an estimate on
their typical-only views):

================================  ==========
Figure                            run 020
================================  ==========
cell area                         9,807.4 um2
total power                       162.84 mW
macros                            132.22 mW
outside the macros                30.62 mW
clock                             8.20 mW
mean clock arrival at SS          418.5 ps
================================  ==========
