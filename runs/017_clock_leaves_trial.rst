.. ---------------------------------------------------------------
.. 017_clock_leaves_trial.rst  Clock leaves, macro clock buffers and long wires at global route
.. ---------------------------------------------------------------

Clock leaves, macro clock buffers and long wires at global route
================================================================

Run 016 left two misses, each on one or two pins, and this record reads them
in its routed database and tries the fixes at global route. It also counts
the hold cells of the clock tree in runs 015 and 016. Every trial started
from run 016's scan database (RTL e0bbf09) and ran the clock tree, shift
hold and global route stages (``GR_ONLY=1``) with 8 threads.

Clock slew on the metadata store's bank register
------------------------------------------------

The leaf clknet_leaf_471_core_clk_regs (BUFx12 at x 118.5, y 98.1 um) drove
three flops at x 106 um and the two bank registers at x 144 um. Register
files 4 and 5 stand between them (x 119.3 to 140.1, y 86.7 to 120.3 um) and
block M1 to M4, and leaf nets route on the signal layers. The router took
the net over the top of the pair on M2 and M3, as read in the final DEF.

=====================================  =================  =================
Leaf net, run 016                      near flops         bank registers
=====================================  =================  =================
distance from the driver               12 um              29 um
wire (M2, M3, M4)                      39.0, 66.5, 1.2 um (whole net, 19.1 fF)
clock slew at TT (sign-off parasitics)  22.1 ps           80.9 ps
clock slew at SS                       33.0 ps            86.3 ps
=====================================  =================  =================

A stronger driver cannot mend a slope set by 107 um of M2 and M3. The clock
tree stage now moves every register that a macro separates from its leaf's
driver (both L-shaped paths cross a macro) to the nearest sibling leaf, of
the same parent net and so of the same depth and clock gate, that it reaches
without a macro in between. In the trial 17 registers moved, among them
both bank registers to clknet_leaf_470 (3.6 and 4.7 um away), and 9 found
no sibling, 3 of which stand beyond the 40 um reach and take a far-sink
buffer. The clock-tree and global-route stages now print the worst clock-pin
slew at SS against 55 ps, 5 ps below the limit at TT.

Macro clock buffers
-------------------

The hold cells of the clock tree were counted in the databases, since the
repair's own line reads 2,206 buffers for run 015 while its database holds
8,985 cells named hold. The figure of 2,206 in run 015's record was that line.

===================  ===================  ===================
Group                Run 015              Run 016
===================  ===================  ===================
macro inputs         3,793                1,019
scan inputs          2,036                2,122
header stage         1,957                1,952
port inputs          1,096                1,087
east end             59                   58
write, read, other   44                   41
total (area)         8,985 (904.6 um2)    6,279 (640.4 um2)
===================  ===================  ===================

All of the change is at the macro inputs. Run 015 clocked every SRAM about
90 ps late at FF through its far-sink buffer at the foot of the die, and run
016 took that away. The macro inputs still left in run 016 sit where the
macro's own clock buffer, a BUFx4f, makes it late: 85 ps at SS into a
register file's two clock pins, against 27 to 36 ps for the BUFx12 leaves
beside it, and 118 ps of slew at the register files' clock pins at SS
(78.9 ps at TT in run 016's sign-off, where the clock slew limit does not
apply to macro pins). The macro clock buffer is now the tree's BUFx12.

Long wires
----------

place10504/A (381.9 ps at SS) is the load of a BUFx3 (place10505) that
drives 141 um of distance over 212 um of routed wire (M2 45, M3 84, M4 76
um), 35.7 fF, from a wall channel at y 71 um to x 275 um above the wall.
Of the signal nets of run 016, 1,120 span more than 100 um and 271 more than
120 um, most of them flit-path wires on BUFx3 repeaters. The repair at
global route now bounds every wire at 120 um (``max_signal_wire``), whatever
the estimate reads. The search for long wires made that repair take about
20 minutes in place of a few.

After the hold repairs one pin stayed over its limit on the global-route
estimate in each trial. In trial B it is hold18600/A (427 ps), on a net that
a hold cell (HB4xp67) drives out of the 4 um channel between register files
2 and 3, where the pins of both macros face each other. Run 016 placed 1,042
cells in these channels. Trial C ran the slew repair once more after the
hold repairs. It found 2 misses and added 13 buffers, but the pin still read
401 ps, and setup fell from +27.6 to +10.9 ps, so that pass was dropped. The
pin is left to the ECO stage's slew pass.

Trials
------

The table gives the figures at the end of global route, with the hold margin
of 30 ps on the header and middle stations still applied.

=======================================  ===========  ===========  ===========
Figure                                   A            B            C
=======================================  ===========  ===========  ===========
sinks moved off a blocked leaf           yes          yes          yes
macro clock buffer                       BUFx4f       BUFx12       BUFx12
wire bound, repairs after hold           120, no      120, no      120, yes
hold cells at the clock tree             6,279        6,222        (B)
macro inputs below 10 ps before repair   1,177        1,061        (B)
buffers of the first slew repair         1,818        1,774        (B)
setup at SS                              +20.3 ps     +27.6 ps     +10.9 ps
hold at FF                               -13.2 ps     -4.7 ps      -3.8 ps
slew misses (global-route estimate)      1, 420 ps    1, 427 ps    1, 401 ps
register clock pins over 55 ps at SS     1            1            1
macro clock pins over 55 ps at SS        32           0            0
=======================================  ===========  ===========  ===========

Every trial's register clock pins hold only one over 55 ps at global route,
u_ingress.g_slot[0].u_slot.u_cg_station.u_icg/CLK at 65.4 to 73.4 ps on the
global-route estimate, which run 016's sign-off read at 43.0 ps at TT and
54.8 ps at SS. Trial B was taken forward to run 018, the whole sign-off
run.
