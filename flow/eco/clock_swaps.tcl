# -----------------------------------------------------------------------------
# clock_swaps.tcl  Clock cells given another threshold flavour
# -----------------------------------------------------------------------------

# Instance, then the flavour it takes. Each entry names its reason.
#
# The gate of east-station group 0 takes SLVT. Scan chain 4 starts at
# east_q[12], clocked at 442.2 ps at SS against 381.6 ps at the register
# that the shift-mode budget of scan_in[4] counts from, with no hold delay.
# With the port buffer already at RVT from the swap stage, hold at SS missed
# by 11.5 ps and at TT by 3.1 ps (run 037). The faster gate clocks the 128
# flops of the group about 15 ps earlier at SS. A timing trial on run 037's
# extraction read +3.4 ps there, and every other worst slack of both modes
# at SS, TT and FF unchanged.
set clock_swaps {
  {u_east_station.g_group[0].u_station.u_cg_station.u_icg SL}
}
