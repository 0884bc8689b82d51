# -----------------------------------------------------------------------------
# metal_spare_open.tcl  An unused spare with an input cut from its tie
# -----------------------------------------------------------------------------

source tests/cases/metal_case_setup.tcl
[[$block findInst spare_90_nor2_1] findITerm B] disconnect
metal_check_spares $block
