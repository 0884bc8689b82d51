.. ---------------------------------------------------------------
.. 011_ir_grid.rst  Static drop by layer and the denser grid
.. ---------------------------------------------------------------

Static drop by layer and the denser grid
========================================

Run 010's sign-off fed each rail at its 14 bump sites and read a static drop
far over the specification's 3%, which is 21 mV at 0.70 V. Its IR log for
VDD::

    Total power      : 1.64e-01 W
    Worstcase IR drop: 3.09e-02 V
    Percentage drop  : 4.41 %

VSS read 5.17% (36.2 mV). The worst points were the metadata register files
and the cells beside them, and on VSS also the west end of the wall. 5,160
terminals lay over 21 mV on VDD and 49,739 on VSS.

The sign-off's current file gives the current of every grid resistor, but not
its value or direction. The values were taken from a resistor netlist of the
same grid, written by write_pg_spice from run 010's database with the kit's
sheet resistances and a 1.6 um M9 pin at each bump site. The drop of every
node is then its shortest path from the bumps, with I x R as the weight of
each resistor, and these drops agree with the sign-off's voltage file within
0.02 mV at all 233,852 terminals. The drop of a point was split over the layer
or via of the resistors that feed each node on its way, averaged by their
current. The script is a diagnostic and is kept out of the repository.

The table gives that split for run 010's sign-off, in mV. The points are the
worst register file of each rail (banks 3 and 0), the worst SRAM (slice 0,
bank 0), a cell on the top edge of the wall at x = 19.8 um, and a cell in the
open band for each rail.

=======================  ======  ======  ======  ========  ======  ======
Level                    RF 3    RF 0    SRAM    Wall top  Band    Band
                         VDD     VSS     VSS     VSS       VDD     VSS
=======================  ======  ======  ======  ========  ======  ======
M9                       1.9     13.2    4.7     8.7       5.8     6.9
M8                       13.0    5.9     9.0     16.9      8.4     4.4
V8 and V7                1.2     1.1     1.6     1.5       0.8     0.6
M7                       2.8     3.0     0.5     0.9       0.4     2.5
M6 and V6                7.8     7.0     10.3    0.8       0.8     0.6
M5 and V5                1.7     2.6     2.6     0.5       0.1     1.5
Cell stack and rails     0.0     0.0     0.0     2.4       1.1     1.0
Macro V4 and M4 rails    2.5     3.3     3.7     0.0       0.0     0.0
Total                    30.9    36.2    32.4    31.6      17.4    17.6
=======================  ======  ======  ======  ========  ======  ======

M8 and M9 around the bumps gave about half of the drop at the macros and
most of it elsewhere. A bump feeds one 1.6 um M9 strap at a point. Its current
leaves in four arms of 1.6 um metal, two on that strap and two on the M8 strap
under it, and spreads further only at the next crossings of its net, 7 to
13 um away. The heaviest VSS bump, at
(50, 67.53) um, carries 36 mA. The west end of the wall lies up to 50 um from
that bump column, so its VSS current ran far along M8, which gave 16.9 mV at
the top edge of the wall.

At the register files most of the rest lay in M6 and in the macros' own
rails. A register file draws 5.9 mW (8.5 mA) in 8.36 x 33.6 um, and the core
grid crossed each one with only one or two M5 pairs. Their current ran up to
10.8 um along the 0.288 um M6 straps to the nearest M7 strap of its net, which
stood 21.6 um apart for each net.

The grid was changed in three steps, each on top of the one before:

1. M8 straps of 1.96 um alternate every P / 60 (P the die height) and M9
   straps of 1.76 um every 25/9 um, in place of 1.6 um every P / 28 and
   25/7 um. This is about as much metal as the 2 um width limit and the 1 um
   spacing of long wide wires allow, and every bump still lands on a crossing
   of its net.
2. The register files get a macro grid of their own, with four M5 pairs and
   two M7 straps of each net across each macro, joined to the core's M6 and
   M8 straps.
3. The core's M7 straps stand 10.8 um apart for each net instead of 21.6 um.

Each step was judged by the flow's own analysis, not by sign-off. The supply
wiring and strap pins of run 010's routed database were removed and rebuilt by
the grid commands of pdn.tcl at each step. OpenROAD's analyze_power_grid then
fed each rail by a 1.6 um M9 pin at its 14 bump sites, with the kit's
resistances (M8 and M9 at 0.401 ohm per square), 0.70 V, and the instance
power of run 010's sign-off workload plus the macro power of the
specification. Rebuilt unchanged, the grid read 4.41% and 5.17%, the
sign-off's own figures. The table gives the worst drop of each step, in
percent and mV.

====  ===============================  ============  ============
Step  Grid                             VDD           VSS
====  ===============================  ============  ============
0     run 010                          4.41%, 30.9   5.17%, 36.2
1     wider M8 and M9                  3.26%, 22.8   3.72%, 26.1
2     register-file grid               1.94%, 13.6   2.91%, 20.4
3     M7 every 10.8 um                 1.80%, 12.6   2.69%, 18.8
====  ===============================  ============  ============

After step 3 no terminal lies over 21 mV. 57 VSS terminals lie over 18 mV,
at register files 0 to 2 and the cells between banks 2 and 3, and at the
SRAM and the top of the wall in slice 0. The split of the same points after
step 3, in the flow's analysis, follows in mV.

=======================  ======  ======  ======  ========  ======  ======
Level                    RF 3    RF 0    SRAM    Wall top  Band    Band
                         VDD     VSS     VSS     VSS       VDD     VSS
=======================  ======  ======  ======  ========  ======  ======
M9                       2.3     9.7     8.6     6.2       5.0     4.7
M8                       5.9     4.9     7.0     8.4       2.2     2.5
V8 and V7                0.7     1.0     1.0     0.9       0.5     0.6
M7                       0.2     1.1     0.3     0.3       0.1     0.8
M6 and V6                0.5     0.4     0.5     0.3       0.2     0.2
M5 and V5                0.5     0.6     0.2     0.3       0.1     0.7
Cell stack and rails     0.0     0.0     0.0     2.4       1.0     0.3
Macro V4 and M4 rails    1.5     1.1     0.6     0.0       0.0     0.0
Total                    11.7    18.8    18.3    18.8      9.2     10.1
=======================  ======  ======  ======  ========  ======  ======

Step 1 takes no signal track, because M8 and M9 carry no signal. The other two
steps take vertical tracks, counted with the 0.072 um spacing of wide wires at
the middle of each register file and across the die. No step adds M6, so M6
over the wall keeps the capacity in which run 010's global route used 381 of
984 tracks. Run 010's global route used 2.4% of M7 and 13.6% of M5.

====  =====  ==============================================  ============
Step  Layer  Where                                           Tracks
====  =====  ==============================================  ============
2     M5     over each register file, 33.6 um high           40 of 174,
                                                             was 10 or 20
2     M7     over each register file, 33.6 um high           45 or 46 of
                                                             130, was 11
3     M7     across the die, full height                     731 of 5,567,
                                                             was 371
====  =====  ==============================================  ============

Two cheaper forms were analysed and dropped. M7 straps of 0.288 um every
10.8 um read 2.88% on VSS against 2.68% at 0.544 um, and one M7 strap of each
net per register file read 2.96%.

The drop step of finish.tcl feeds each rail over all of its M9 strap pins,
which pdngen makes the block pins, so its bump settings have no effect. It
read 2.15% and 1.79% in run 010. With run 010's workload power it reads 2.74%
and 2.27% on run 010's grid and 0.79% and 0.70% after step 3, so it shows the
lower levels only and does not predict the sign-off figure.

check_power_grid passes on both rails, in the pdn stage run on run 010's
floorplan and on every rebuilt grid, with the same 218 PDN-0110 warnings at
the SRAM edges as before. The floorplan check finds all 28 bump sites on
straps of their nets, and its case with a VDD strap removed still fails.

Global route overflow and the DRC of the new grid were not checked and wait
for the next routed run. They cover M8 at 1.042 um and M9 at 1.017 um spacing,
just over the deck's 1 um for long edges, and the register files' V6 and V7
arrays. The sign-off ir check was not run on the new grid. The figures above
use run 010's placement and workload power. The macros, which draw 132 of the
164 mW, keep their places, while the cells will move. Current density was not
judged. The power tables of the specification, section 11, and of the
integration notes, section 4, still describe run 010's grid.

The flow holds steps 1 and 2 with the core's M7 straps at 14.4 um for each
net instead of step 3's 10.8 um, since the routed run of the closure changes
(run 013) had to start before step 3 was settled. The same analysis reads
1.82% on VDD and 2.81% on VSS for that grid. The sign-off figure of that grid
comes from run 013.
