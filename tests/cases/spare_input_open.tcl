# -----------------------------------------------------------------------------
# spare_input_open.tcl  A spare with an input left open
# -----------------------------------------------------------------------------

source tests/cases/spare_case_setup.tcl
set bad [spare spare_case_bad $core_x $core_y 0]
global_connect
check_spare_cells [list $bad] $blocked
