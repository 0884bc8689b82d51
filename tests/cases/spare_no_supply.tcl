# -----------------------------------------------------------------------------
# spare_no_supply.tcl  A spare without supplies
# -----------------------------------------------------------------------------

source tests/cases/spare_case_setup.tcl
set bad [spare spare_case_bad $core_x $core_y 1]
check_spare_cells [list $bad] $blocked
