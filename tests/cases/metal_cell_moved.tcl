# -----------------------------------------------------------------------------
# metal_cell_moved.tcl  A start cell moved by one site
# -----------------------------------------------------------------------------

source tests/cases/metal_case_setup.tcl
lassign [$logic getLocation] x y
$logic setLocation [expr {$x + 54}] $y
metal_check_cells $start $block
