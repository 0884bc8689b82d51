# -----------------------------------------------------------------------------
# metal_route.tcl  Routing of the touched nets, every other wire held
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/held_route.tcl
source [file dirname [info script]]/metal_guards.tcl

read_db $::env(METAL_CONNECT_DB)
stage_settings
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(METAL_DIR)
set start [metal_read_snapshot $out/8_1_start.txt]

set touched [dict create]
set file [open $out/8_1_touched.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 188 "touched net $name is not in the database" }
  dict set touched $name $net
}
close $file

set before [metal_wires $block [dict keys $touched]]

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The spares stand within 45 um of the logic, so the guides of the touched
# nets end at M4. The detailed router keeps its whole range (see
# held_route.tcl) and can still climb one layer for access, so the change
# reaches M5 at most, and every mask from V5 up stays that of release 1.2.
set moved [route_held $touched $out/8_2_route {} M2-M4]
if {$moved} {
  utl::error FLW 188 "the router moved $moved held nets (see $out/8_2_route_moved.txt), so other wires did not stay"
}

# The kit has no antenna rules and no diode. Were a rule broken, only a
# layer change could mend it, since a diode would be a new cell.
set antennas [check_antennas -report_file $out/8_2_antenna.rpt]
if {![string is integer -strict $antennas]} {
  utl::error FLW 189 "check_antennas gave '$antennas', not a count"
}
if {$antennas} {
  utl::error FLW 189 "$antennas antenna violations after the route, see $out/8_2_antenna.rpt"
}

# -----------------------------------------------------------------------------
# Guards and report
# -----------------------------------------------------------------------------

metal_check_cells $start $block
set moves [dict create]
set file [open $out/8_1_moves.txt]
foreach pin [split [string trim [read $file]] \n] { dict set moves $pin 1 }
close $file
metal_check_connections $start $block $moves
metal_check_spares $block
write_db $::env(METAL_ROUTE_DB)

set after [metal_wires $block [dict keys $before]]
set report [open $out/8_2_route.rpt w]
puts $report "Nets routed again by the metal-only change, drawn wire in um\n"
puts $report [format "%-18s %8s %8s %8s  %-28s %s" Net Before After Added "Layers before" "Layers after"]
set total 0.0
set layers_changed [dict create]
foreach name [lsort -dictionary [dict keys $before]] {
  lassign [dict get $before $name] length_before layers_before
  lassign [dict get $after $name] length_after layers_after
  if {![llength $layers_after]} { utl::error FLW 188 "touched net $name has no wire after the route" }
  set total [expr {$total + $length_after - $length_before}]
  foreach layer [concat $layers_before $layers_after] { dict set layers_changed $layer 1 }
  puts $report [format "%-18s %8.2f %8.2f %8.2f  %-28s %s" $name $length_before $length_after \
    [expr {$length_after - $length_before}] [join $layers_before] [join $layers_after]]
}
set layers_changed [lsort -dictionary [dict keys $layers_changed]]
puts $report [format "\nwire added %.2f um on %d nets, on the layers %s" $total [dict size $before] [join $layers_changed]]
close $report
utl::info FLW 190 [format "%.2f um of wire added on %d nets, on %s" $total [dict size $before] [join $layers_changed]]
