# -----------------------------------------------------------------------------
# metal_guards.tcl  Checks of a change made in wires alone
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Start snapshot
# -----------------------------------------------------------------------------

# One line a cell: name, master, location, orientation and the net on each
# signal pin ("-" for none)
proc metal_write_snapshot {block path} {
  set file [open $path w]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  close $file
}

proc metal_read_snapshot {path} {
  if {[catch {open $path} file]} { utl::error FLW 180 "start snapshot: $file" }
  set cells [dict create]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 6} {
      close $file
      utl::error FLW 180 "start snapshot: unparsed line '$line'"
    }
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  if {![dict size $cells]} { utl::error FLW 180 "start snapshot $path holds no cell" }
  return $cells
}

proc metal_is_fill {master} {
  return [expr {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]}]
}

# -----------------------------------------------------------------------------
# Cells and fill
# -----------------------------------------------------------------------------

# Every start cell stays with its master, place and orientation, and no cell
# is added or removed. Fill and taps are judged apart, since a metal-only
# change keeps the base layers whole.
proc metal_check_cells {start block} {
  set seen [dict create]
  set cell_faults {}
  set fill_faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set seen $name 1
    if {![dict exists $start $name]} {
      set fault "$name ($master) is not in the start"
    } else {
      lassign [dict get $start $name] start_master x y orient
      if {$master ne $start_master} {
        set fault "$name is $master, not $start_master"
      } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        set fault "$name moved from ($x, $y) $orient to ([join [$inst getLocation] {, }]) [$inst getOrient]"
      } else {
        continue
      }
    }
    if {[metal_is_fill $master]} { lappend fill_faults $fault } else { lappend cell_faults $fault }
  }
  dict for {name entry} $start {
    if {[dict exists $seen $name]} continue
    set fault "$name ([lindex $entry 0]) was removed"
    if {[metal_is_fill [lindex $entry 0]]} { lappend fill_faults $fault } else { lappend cell_faults $fault }
  }
  if {[llength $cell_faults]} {
    utl::error FLW 181 "[llength $cell_faults] start cells added, removed, moved or resized, first: [lindex $cell_faults 0]"
  }
  if {[llength $fill_faults]} {
    utl::error FLW 182 "[llength $fill_faults] fill or tap cells changed, first: [lindex $fill_faults 0]"
  }
  utl::info FLW 181 "[dict size $start] start cells in place, fill and taps unchanged"
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# Only spares take new connections. A start cell may only have an input pin
# moved, and only where the change names it.
proc metal_check_connections {start block moves} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set before [dict create {*}[lindex [dict get $start $name] 4]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {$now eq [dict get $before $pin]} continue
      incr changed
      if {[string match spare_* $name]} continue
      if {[$mterm getIoType] eq "INPUT" && [dict exists $moves $name/$pin]} continue
      utl::error FLW 183 "$name/$pin moved from [dict get $before $pin] to $now, but $name is not a spare and the change does not move that pin"
    }
  }
  utl::info FLW 183 "$changed pins on other nets, all on spares or on moved pins"
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# A spare is used when its output drives a net. A used spare has every input
# on logic, clear of the island's ties, and an unused one has every input on
# its own island's ties and its output free.
proc metal_check_spares {block} {
  set used 0
  set unused 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(\w+)_\d+$} $name -> island kind]} continue
    if {$kind in {tielo tiehi}} continue
    set inputs {}
    set driving 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} { set driving 1 }
      } else {
        lappend inputs [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
      }
    }
    foreach {pin net} $inputs {
      set tie [regexp {^spare_\d+_tie_(lo|hi)$} $net]
      if {$driving && ($tie || $net eq "-")} {
        utl::error FLW 184 "used spare $name has input $pin on [expr {$net eq "-" ? "no net" : $net}]"
      }
      if {!$driving && ![regexp "^spare_${island}_tie_(lo|hi)\$" $net]} {
        utl::error FLW 185 "unused spare $name has input $pin on [expr {$net eq "-" ? "no net" : $net}], not on a tie of island $island"
      }
    }
    if {$driving} { incr used } else { incr unused }
  }
  utl::info FLW 184 "$used spares used with every input on logic, $unused unused with every input tied"
  return [list $used $unused]
}

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------

# Drawn length in um and the layers of each named net's wire: a segment
# counts its long side, so each one adds its width once
proc metal_wires {block names} {
  set dbu [$block getDbUnitsPerMicron]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set wires [dict create]
  foreach name $names {
    set net [$block findNet $name]
    set length 0
    set layers [dict create]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      $itr begin [$net getWire]
      while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            dict set layers [regsub {^M} [[$via getBottomLayer] getName] V] 1
          } else {
            dict set layers [[$shape getTechLayer] getName] 1
            incr length [expr {max([$shape getDX], [$shape getDY])}]
          }
        }
      }
    }
    dict set wires $name [list [expr {$length / double($dbu)}] [lsort -dictionary [dict keys $layers]]]
  }
  return $wires
}
