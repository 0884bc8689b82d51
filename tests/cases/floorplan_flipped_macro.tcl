# -----------------------------------------------------------------------------
# floorplan_flipped_macro.tcl  One replay bank turned away from its channel
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_replay_buffer.g_slice*2*g_bank*0*u_macro" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}
