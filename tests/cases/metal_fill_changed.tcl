# -----------------------------------------------------------------------------
# metal_fill_changed.tcl  A fill cell taken out
# -----------------------------------------------------------------------------

source tests/cases/metal_case_setup.tcl
odb::dbInst_destroy [$block findInst case_fill]
metal_check_cells $start $block
