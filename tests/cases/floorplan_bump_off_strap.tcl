# -----------------------------------------------------------------------------
# floorplan_bump_off_strap.tcl  VDD strap under the x = 75 um bumps removed
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M9"
            && [$box xMin] <= 75000 && [$box xMax] >= 75000} {
            odb::dbSBox_destroy $box
        }
    }
}
