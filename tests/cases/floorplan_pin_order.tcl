# -----------------------------------------------------------------------------
# floorplan_pin_order.tcl  Flit data bit 300 moved south of bit 299
# -----------------------------------------------------------------------------

set lower [lindex [[[ord::get_db_block] findBTerm {qm_flit_data[299]}] getBPins] 0]
set lower_y [expr {[[$lower getBBox] yMin] / 1000.0 - 0.5}]
place_pin -pin_name {qm_flit_data[300]} -layer M4 -location [list 0 $lower_y] \
    -pin_size {0.1 0.024} -force_to_die_boundary
