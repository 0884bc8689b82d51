# -----------------------------------------------------------------------------
# patch_unplaced_cell.tcl  A new cell left without a place
# -----------------------------------------------------------------------------

source flow/scripts/patch_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
odb::dbInst_create $block $master eco_case_buffer
check_new_cells {eco_case_buffer} 0
