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

# -----------------------------------------------------------------------------
# Sinks behind a macro
# -----------------------------------------------------------------------------

# Leaf nets route on the signal layers, and the SRAMs and register files
# block M1 to M4. A sink that a macro separates from its leaf's driver is
# reached around the macro on M2 and M3: in run 016 a leaf at x 118 um drove
# two flops at x 144 um over the top of two register files, 107 um of wire
# for 29 um of distance, and their clock slew was 80.9 ps at TT against 60.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Whether a horizontal or vertical segment runs through a box's inside
proc segment_hits {x1 y1 x2 y2 box} {
  lassign $box left bottom right top
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  expr {$high_x > $left && $low_x < $right && $high_y > $bottom && $low_y < $top}
}

# Blocked when both L-shaped paths between the two points cross a macro
proc path_blocked {x1 y1 x2 y2 boxes} {
  set blocked 0
  foreach box $boxes {
    if {[segment_hits $x1 $y1 $x2 $y1 $box] || [segment_hits $x2 $y1 $x2 $y2 $box]} {
      incr blocked
      break
    }
  }
  foreach box $boxes {
    if {[segment_hits $x1 $y1 $x1 $y2 $box] || [segment_hits $x1 $y2 $x2 $y2 $box]} {
      incr blocked
      break
    }
  }
  expr {$blocked == 2}
}

# Leaf nets of the tree builder, each with its register clock pins, its
# driver's place and the net that feeds its buffer. Clock gates and macros
# stay where they are, and the buffers added later (macro, far-sink and port
# clock buffers) are no leaves of the tree's.
proc clock_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]]} continue
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
    set parent NULL
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal]} { set parent [$input getNet] }
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
      lappend sinks $iterm
    }
    if {[llength $sinks] == 0 || $parent eq "NULL"} continue
    lappend leaves [list $net $parent [pin_xy $driver] $sinks]
  }
  return $leaves
}

# Each register behind a macro moves to the nearest sibling leaf (same parent
# net, so the same depth and clock gate) whose driver it can reach without a
# macro between and within reach (um). The move goes through the timer's
# connect_pin, since an odb edit leaves the parasitics estimate inconsistent.
# Registers without such a sibling are listed, and those beyond half the
# reach get a buffer of their own.
proc move_blocked_sinks {reach buffer_cell} {
  set block [ord::get_db_block]
  set left_behind [dict create]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set boxes [macro_boxes]
  set leaves [clock_leaf_nets]
  set children [dict create]
  foreach leaf $leaves {
    lassign $leaf net parent place
    dict lappend children [$parent getName] [list $net $place]
  }
  set moved 0
  set left 0
  foreach leaf $leaves {
    lassign $leaf net parent place sinks
    lassign $place dx dy
    foreach iterm $sinks {
      lassign [pin_xy $iterm] x y
      if {![path_blocked $dx $dy $x $y $boxes]} continue
      set best ""
      set best_distance inf
      foreach sibling [dict get $children [$parent getName]] {
        lassign $sibling other other_place
        if {$other eq $net} continue
        lassign $other_place ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance > $limit || $distance >= $best_distance} continue
        if {[path_blocked $ox $oy $x $y $boxes]} continue
        set best $other
        set best_distance $distance
      }
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {$best eq ""} {
        puts [format "  behind a macro, no sibling leaf: %-56s on %s, %.1f um" $name [$net getName] \
          [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}]]
        if {abs($x - $dx) + abs($y - $dy) > $limit / 2} {
          dict lappend left_behind [$net getName] [list $name $x $y]
        }
        incr left
        continue
      }
      set pin [get_pins $name]
      disconnect_pin [$net getName] $pin
      connect_pin [$best getName] $pin
      puts [format "  behind a macro: %-56s %s -> %s (%.1f um)" $name [$net getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      incr moved
    }
  }
  utl::info FLW 76 "clock sinks behind a macro: $moved moved to a sibling leaf, $left left"

  # Sinks without a sibling and beyond half the reach take a buffer of their
  # own on their side of the macro. In a trial with the header sliced, the
  # header word's group had no sibling leaves, and 40 of its clock pins read
  # 100 ps of slew at SS at global route.
  set index 0
  dict for {name sinks} $left_behind {
    set pins {}
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign $sink pin_name x y
      lappend pins [get_pins $pin_name]
      incr sx $x
      incr sy $y
    }
    set count [llength $sinks]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pins \
      -location [list [expr {$sx / $count / double($dbu)}] [expr {$sy / $count / double($dbu)}]] \
      -buffer_name blocked_sink_buffer_$index -net_name blocked_sink_clock_$index
    incr index
  }
  utl::info FLW 77 "clock sinks behind a macro without a sibling: [llength [concat {*}[dict values $left_behind]]] on $index buffers of their own"
}

# -----------------------------------------------------------------------------
# Clock-pin slew
# -----------------------------------------------------------------------------

# Worst slew over the register and clock-gate clock pins, where the clock
# slew limit applies, and how many stand over the bound (ps), then the same
# for the macros' clock pins. The bound is taken at SS, whose slew is never
# below TT's.
proc report_clock_pin_slew {title bound} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      set kind [expr {[$master isBlock] ? "macro" : "register"}]
      set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      dict lappend found $kind [list $name [get_property [get_pins $name] slew_max]]
    }
  }
  foreach kind {register macro} {
    set pins [lsort -real -decreasing -index 1 [dict get $found $kind]]
    set over 0
    foreach entry $pins {
      if {[lindex $entry 1] > $bound} { incr over }
    }
    puts [format "clock-pin slew, %s, %s pins: worst %.1f ps at %s; %d of %d over %g ps" \
      $title $kind [lindex $pins 0 1] [lindex $pins 0 0] $over [llength $pins] $bound]
    foreach entry [lrange $pins 0 [expr {min($over, 5) - 1}]] {
      puts [format "  %-64s %6.1f ps" {*}$entry]
    }
  }
}
