# -----------------------------------------------------------------------------
# metal_connect.tcl  Spare gates joined to the nets that change
# -----------------------------------------------------------------------------

source [file dirname [info script]]/metal_guards.tcl
source $::env(METAL_CHANGE)

read_db $::env(START_13_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(METAL_DIR)
metal_write_snapshot $block $out/8_1_start.txt
set start [metal_read_snapshot $out/8_1_start.txt]
metal_check_spares $block

# -----------------------------------------------------------------------------
# Objects named by the change
# -----------------------------------------------------------------------------

proc start_pin {block name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} { utl::error FLW 186 "$name is not INSTANCE/PIN" }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 186 "no cell $inst_name in the start" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 186 "$inst_name ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

proc start_net {block name} {
  if {[string first / $name] >= 0} {
    set net [[start_pin $block $name] getNet]
  } else {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} { utl::error FLW 186 "$name has no net in the start" }
  return $net
}

foreach {first second} $metal_expect {
  set net_first  [[start_net $block $first] getName]
  set net_second [[start_net $block $second] getName]
  if {$net_first ne $net_second} {
    utl::error FLW 186 "$first is on $net_first and $second on $net_second, so the start is not the one the change was written for"
  }
}

# Places of the logic that the change joins, for the choice of island
set anchors {}
foreach {gate kind inputs} $metal_gates {
  foreach {pin source} $inputs {
    lassign $source type name
    if {$type eq "gate"} continue
    set net [start_net $block $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend anchors [[$iterm getInst] getLocation] }
    }
  }
}
foreach {pin gate} $metal_moves {
  lappend anchors [[[start_pin $block $pin] getInst] getLocation]
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / double([llength $anchors])}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / double([llength $anchors])}]

# -----------------------------------------------------------------------------
# Island
# -----------------------------------------------------------------------------

# Free spares by island and kind, and the places of each island's cells
set free [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> island kind index]} continue
  dict lappend places $island [$inst getLocation]
  if {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} continue
  dict lappend free $island/$kind [list $index $inst]
}

set needed [dict create]
foreach {gate kind inputs} $metal_gates { dict incr needed $kind }

# The nearest island that holds every kind the change needs
set best ""
dict for {island points} $places {
  set ok 1
  dict for {kind count} $needed {
    if {![dict exists $free $island/$kind] || [llength [dict get $free $island/$kind]] < $count} { set ok 0 }
  }
  if {!$ok} continue
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$best eq "" || $distance < [lindex $best 1]} { set best [list $island $distance] }
}
if {$best eq ""} { utl::error FLW 186 "no island holds the spares that the change needs ($needed)" }
lassign $best island distance
utl::info FLW 187 "island $island, [format %.1f [expr {$distance / $dbu}]] um from the logic that the change joins"

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# Spares and the 1.1 nets are dont_touch, which stops the database's own
# connect. Each pin is moved with the flag cleared and set again after.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set flags [list $inst [$inst isDoNotTouch]]
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} { lappend flags $other [$other isDoNotTouch] }
  }
  foreach {object flag} $flags { $object setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  foreach {object flag} $flags { $object setDoNotTouch $flag }
}

set report [open $out/8_1_connect.rpt w]
puts $report "Metal-only change of ers_slice from [file tail $::env(METAL_CHANGE)]\n"
puts $report [format "%-8s %-7s %-6s %-22s %-10s %s" Gate Kind Island Spare Pin "Net (was)"]

set touched [dict create]
set gate_nets [dict create]
set used {}
foreach {gate kind inputs} $metal_gates {
  set choices [lsort -integer -index 0 [dict get $free $island/$kind]]
  set inst [lindex $choices 0 1]
  dict set free $island/$kind [lrange $choices 1 end]
  lappend used $inst

  set output [odb::dbNet_create $block r13_$gate]
  move_pin [$inst findITerm Y] $output
  dict set gate_nets $gate $output
  dict set touched [$output getName] $output
  puts $report [format "%-8s %-7s %-6s %-22s %-10s %s" $gate $kind $island [$inst getName] Y "[$output getName] (open)"]

  foreach {pin source} $inputs {
    lassign $source type name
    if {$type eq "gate"} {
      set net [dict get $gate_nets $name]
    } else {
      set net [start_net $block $name]
    }
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    move_pin $iterm $net
    dict set touched [$tie getName] $tie
    dict set touched [$net getName] $net
    puts $report [format "%-8s %-7s %-6s %-22s %-10s %s" $gate $kind $island [$inst getName] $pin "[$net getName] ([$tie getName])"]
  }
}

puts $report "\nMoved pins"
foreach {pin gate} $metal_moves {
  set iterm [start_pin $block $pin]
  set old [$iterm getNet]
  set net [dict get $gate_nets $gate]
  move_pin $iterm $net
  dict set touched [$old getName] $old
  puts $report [format "  %-24s %s (was %s)" $pin [$net getName] [$old getName]]
}

# -----------------------------------------------------------------------------
# Guards and outputs
# -----------------------------------------------------------------------------

metal_check_cells $start $block
set move_pins [dict create]
foreach {pin gate} $metal_moves { dict set move_pins $pin 1 }
metal_check_connections $start $block $move_pins
lassign [metal_check_spares $block] used_count unused_count
if {$used_count != [llength $used]} {
  utl::error FLW 184 "$used_count spares drive a net, but the change uses [llength $used]"
}

puts $report "\nNets to route again ([dict size $touched])"
foreach name [lsort -dictionary [dict keys $touched]] { puts $report "  $name" }
puts $report "\nSpares used [llength $used], left $unused_count"
close $report

set file [open $out/8_1_touched.txt w]
puts $file [join [lsort -dictionary [dict keys $touched]] \n]
close $file
set file [open $out/8_1_moves.txt w]
puts $file [join [dict keys $move_pins] \n]
close $file

write_db $::env(METAL_CONNECT_DB)
