# -----------------------------------------------------------------------------
# metal_guards_clean.tcl  A spare used in full and a named pin moved
# -----------------------------------------------------------------------------

source tests/cases/metal_case_setup.tcl
set spare [$block findInst spare_90_inv_0]
set net [odb::dbNet_create $block case_new_net]
[$spare findITerm Y] connect $net
[$spare findITerm A] disconnect
[$spare findITerm A] connect $logic_net
[$logic findITerm A] disconnect
[$logic findITerm A] connect $net
metal_check_cells $start $block
metal_check_connections $start $block [dict create [$logic getName]/A 1]
metal_check_spares $block
