# -----------------------------------------------------------------------------
# spare_over_macro.tcl  A spare over a macro
# -----------------------------------------------------------------------------

source tests/cases/spare_case_setup.tcl
set bad [spare spare_case_bad [$box xMin] [$box yMin] 1]
global_connect
check_spare_cells [list $bad] $blocked
