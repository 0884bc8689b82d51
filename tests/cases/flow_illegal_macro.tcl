# -----------------------------------------------------------------------------
# flow_illegal_macro.tcl  A replay macro moved onto its neighbour
# -----------------------------------------------------------------------------

source flow/scripts/libraries.tcl
read_db $::env(DB)
set insts [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] u_replay_buffer*u_macro]
set block [ord::get_db_block]
set moved [$block findInst [lindex [lsort $insts] 0]]
set fixed [$block findInst [lindex [lsort $insts] 1]]
$moved setPlacementStatus PLACED
$moved setLocation [[$fixed getBBox] xMin] [[$fixed getBBox] yMin]
$moved setPlacementStatus FIRM
check_macros
