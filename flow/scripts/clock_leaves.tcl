# -----------------------------------------------------------------------------
# clock_leaves.tcl  Reach of clock nets to their sinks, and far-sink buffers
# -----------------------------------------------------------------------------

# A clock sink far from its net's driver sits at the end of a long routed
# wire with a slow edge, which the placement estimate understates. For each
# net that drives register, macro or clock-gate clock pins, prints the
# farthest such sink from the driver (Manhattan), widest first, and how many
# nets have one beyond the given limit (um). Distances are taken between pin
# positions: a macro's origin lies up to 84 um from its clock pin.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc report_clock_leaves {count limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reaches {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] dx dy
    set sinks 0
    set reach 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      lassign [pin_xy $iterm] x y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
      incr sinks
    }
    if {$sinks == 0} continue
    lappend reaches [list [$net getName] $sinks [expr {$reach / double($dbu)}]]
  }
  set reaches [lsort -real -decreasing -index 2 $reaches]
  set long 0
  foreach entry $reaches {
    if {[lindex $entry 2] > $limit} { incr long }
  }
  puts [format "clock nets to sinks: %d, %d with a sink over %g um from the driver" [llength $reaches] $long $limit]
  foreach entry [lrange $reaches 0 [expr {$count - 1}]] {
    puts [format "  %-64s %4d sinks %7.1f um" {*}$entry]
  }
}

# Moves the sinks of each clock net that stand farther than reach (um,
# Manhattan) from the net's driver onto new buffers, one at the centre of
# each group of them that lie within reach of the group's first.
proc split_far_sinks {reach buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      lassign [pin_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [list $iterm $x $y]
      }
    }
    # Far sinks within reach of each other share one buffer
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= $limit} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      lappend split [$net getName] $group
      set far $rest
    }
  }
  set index 0
  set moved 0
  foreach {name far} $split {
    set wanted {}
    set sx 0
    set sy 0
    foreach entry $far {
      lassign $entry iterm x y
      dict set wanted [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
      incr sx $x
      incr sy $y
    }
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} {
      utl::error FLW 74 "clock net $name not found by the timer"
    }
    set pins {}
    foreach pin [get_pins -of_objects $sta_net] {
      if {[dict exists $wanted [string map {\\ {}} [get_full_name $pin]]]} { lappend pins $pin }
    }
    set n [llength $far]
    if {[llength $pins] != $n} {
      utl::error FLW 75 "clock net $name: [llength $pins] of $n far sinks found by the timer"
    }
    insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins $pins \
      -location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]] \
      -buffer_name far_sink_buffer_$index -net_name far_sink_clock_$index
    incr moved $n
    incr index
  }
  utl::info FLW 73 "far clock sinks: $moved sinks moved onto $index buffers of their own"
}
