# -----------------------------------------------------------------------------
# bus_missing_station.tcl  East-end station renamed out of reach
# -----------------------------------------------------------------------------

# Only the copy in memory is renamed. The database file is never written.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {east_q*} [string map {\\ ""} [$inst getName]]]} {
        $inst rename "case_[$inst getId]"
    }
}
