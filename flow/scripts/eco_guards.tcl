# -----------------------------------------------------------------------------
# eco_guards.tcl  Footprint and slew-report guards of the ECO stage
# -----------------------------------------------------------------------------

# Footprint and place of every cell
proc footprints {} {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    lappend entries [list [$inst getName] $footprint [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $entries]
}

# Nothing moved or grew since the footprints and cell count were taken
proc check_footprints {before count} {
  if {[footprints] ne $before || [llength [[ord::get_db_block] getInsts]] != $count} {
    utl::error FLW 63 "ECO: a cell was added, moved or resized; only threshold swaps keep the wires valid"
  }
  utl::info FLW 64 "ECO: every cell keeps its footprint and place, no routing needed"
}

# The pins named by the VIOLATED lines of a max_slew violator report. A line
# that names a violation and does not parse stops the stage, because a pin
# skipped there would leave its slew miss unmended without a word.
proc slew_report_pins {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      utl::error FLW 65 "ECO: slew report line not understood: $line"
    }
    if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
  }
  return $pins
}
