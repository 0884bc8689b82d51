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

set wire_before [dict create]
dict for {name net} $touched {
  set wire [$net getWire]
  dict set wire_before $name [expr {$wire eq "NULL" ? 0 : [$wire length]}]
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The spares stand within 45 um of the logic, so the touched nets need no
# layer above M4, and every mask from V4 up stays that of release 1.2.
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

set report [open $out/8_2_route.rpt w]
puts $report "Nets routed again by the metal-only change\n"
puts $report [format "%-20s %10s %10s %10s  %s" Net "Before um" "After um" "Added um" Layers]
set total 0.0
set file [open $out/8_1_touched.txt]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} { utl::error FLW 188 "touched net $name has no wire after the route" }
  set layers [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        dict set layers [regsub {^M} [[$via getBottomLayer] getName] V] 1
      } else {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set before [expr {[dict get $wire_before $name] / double($dbu)}]
  set after  [expr {[$wire length] / double($dbu)}]
  set total  [expr {$total + $after - $before}]
  puts $report [format "%-20s %10.2f %10.2f %10.2f  %s" $name $before $after [expr {$after - $before}] \
    [lsort -dictionary [dict keys $layers]]]
}
puts $report [format "\nwire added %.2f um on %d nets" $total [llength $names]]
close $report
utl::info FLW 190 [format "%.2f um of wire added on %d nets" $total [llength $names]]
