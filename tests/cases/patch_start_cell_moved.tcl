# -----------------------------------------------------------------------------
# patch_start_cell_moved.tcl  One start cell moved by a site
# -----------------------------------------------------------------------------

source flow/scripts/patch_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set places $::env(TMPDIR)/patch_start_cell_moved.txt
eco_write_placements $block $places

foreach inst [$block getInsts] {
  if {[string match NAND2x1* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    break
  }
}
check_start_cells $places
