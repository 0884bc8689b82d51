# -----------------------------------------------------------------------------
# spare_already_placed.tcl  Spare islands asked for a second time
# -----------------------------------------------------------------------------

source flow/scripts/corners.tcl
source flow/scripts/eco_spares.tcl
read_db $::env(DB)
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] spare_0_inv_0
place_spare_islands $::env(TMPDIR)/spare_already_placed.rpt
