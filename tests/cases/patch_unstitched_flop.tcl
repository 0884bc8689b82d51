# -----------------------------------------------------------------------------
# patch_unstitched_flop.tcl  A new flop clocked but not in a chain
# -----------------------------------------------------------------------------

source flow/scripts/patch_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set new [odb::dbInst_create $block [$flop getMaster] eco_case_flop]
$new setLocation {*}[$flop getLocation]
$new setPlacementStatus PLACED
foreach pin {CLK SE D} {
  [$new findITerm $pin] connect [[$flop findITerm $pin] getNet]
}
check_new_cells {eco_case_flop}
