# -----------------------------------------------------------------------------
# metal_spare_tied.tcl  A used spare with one input left on its tie
# -----------------------------------------------------------------------------

source tests/cases/metal_case_setup.tcl
set spare [$block findInst spare_90_nor2_0]
set net [odb::dbNet_create $block case_new_net]
[$spare findITerm Y] connect $net
[$spare findITerm A] disconnect
[$spare findITerm A] connect $logic_net
metal_check_spares $block
