# -----------------------------------------------------------------------------
# metal_not_spare.tcl  A logic cell's input joined to a new net
# -----------------------------------------------------------------------------

source tests/cases/metal_case_setup.tcl
set net [odb::dbNet_create $block case_new_net]
[[$block findInst spare_90_inv_0] findITerm Y] connect $net
[[$block findInst spare_90_inv_0] findITerm A] disconnect
[[$block findInst spare_90_inv_0] findITerm A] connect $logic_net
[$logic findITerm A] disconnect
[$logic findITerm A] connect $net
metal_check_cells $start $block
metal_check_connections $start $block [dict create]
