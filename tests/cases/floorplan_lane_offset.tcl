# -----------------------------------------------------------------------------
# floorplan_lane_offset.tcl  Flit lane 0 leaving one track above its entry
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set west  [lindex [[$block findBTerm {qm_flit_data[0]}] getBPins] 0]
set box   [lindex [$west getBoxes] 0]
set layer [[$box getTechLayer] getName]
set y     [expr {([$box yMin] + [$box yMax]) / 2000.0 + 0.384}]
set x     [expr {[[$block getDieArea] xMax] / 1000.0}]
set size  [expr {$layer eq "M4" ? {0.1 0.024} : {0.1 0.032}}]
place_pin -pin_name {mac_flit_data[0]} -layer $layer -location [list $x $y] \
    -pin_size $size -force_to_die_boundary
