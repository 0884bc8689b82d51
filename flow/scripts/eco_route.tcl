# -----------------------------------------------------------------------------
# eco_route.tcl  Fill and routing of the nets that new cells touch
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/patch_guards.tcl
source [file dirname [info script]]/held_route.tcl

read_db $::env(ECO_REPAIR_DB)
stage_settings
set block [ord::get_db_block]
set out $::env(BACKEND_DIR)
set start [eco_read_placements $::env(START_PLACES)]

# Every net with a pin on a cell that the start does not hold (the patch,
# its clock leaves, the spares and the repair's cells), and every net with a
# low wire over such a cell
set touched [dict create]
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}

place_fill
route_held $touched $out/7_5_route $new_cells

check_start_cells $::env(START_PLACES)
write_db $::env(ECO_ROUTE_DB)
