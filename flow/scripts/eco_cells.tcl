# -----------------------------------------------------------------------------
# eco_cells.tcl  Boxes of the ECO's new cells for a picture
# -----------------------------------------------------------------------------

source [file dirname [info script]]/patch_guards.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set start [eco_read_placements $::env(START_PLACES)]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box um} {
  format "%10.3f %10.3f %10.3f %10.3f" [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
    [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Fill is left out, because the route stages place it again in every free
# site. A spare gate or flop whose output drives a net is one that release
# 1.3 uses. A new flop that is not a spare can only come from the patch netlist,
# and the repair adds buffers and hold delay cells alone.
set macros {}
set cells {}
set count [dict create patch 0 clock_leaf 0 repair_buffer 0 other 0 spare 0 spare_used 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list $name [box_um [$inst getBBox] $um]]
    continue
  }
  if {[dict exists $start $name] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} { utl::error FLW 190 "new cell $name is not placed" }

  set cell [$master getName]
  if {[string match spare_* $name]} {
    set class spare
    if {[regexp {^spare_\d+_tie(lo|hi)_} $name]} { set iterms {} } else { set iterms [$inst getITerms] }
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set class spare_used }
    }
  } elseif {[string match eco_clock_leaf_* $name]} {
    set class clock_leaf
  } elseif {[string match eco_patch_* $name] || $name eq "eco_reset_tap" || [regexp {^(SDFH|DFFHQN)} $cell]} {
    set class patch
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    set class repair_buffer
  } else {
    set class other
  }
  dict incr count $class
  lappend cells [list $class $name [box_um [$inst getBBox] $um]]
}
if {[llength $macros] == 0} { utl::error FLW 190 "no macro in $::env(DB)" }

# -----------------------------------------------------------------------------
# Cell list
# -----------------------------------------------------------------------------

set out [open $::env(OUT) w]
puts $out "# new cells of [$block getName] in [file tail $::env(DB)] against [file tail $::env(START_PLACES)]"
puts $out "# boxes in um: x0 y0 x1 y1"
puts $out [format "%-13s %s" die [box_um [$block getDieArea] $um]]
puts $out [format "%-13s %s" core [box_um [$block getCoreArea] $um]]
foreach macro [lsort -index 0 $macros] {
  lassign $macro name box
  puts $out [format "%-13s %s  %s" macro $box $name]
}
foreach class [dict keys $count] {
  foreach entry [lsort -dictionary -index 1 $cells] {
    lassign $entry cell_class name box
    if {$cell_class eq $class} { puts $out [format "%-13s %s  %s" $class $box $name] }
  }
}
close $out

utl::info FLW 191 "[llength $macros] macros, [llength $cells] new cells: [join [lmap {class n} $count {list $class $n}] {, }]"
