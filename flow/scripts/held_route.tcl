# -----------------------------------------------------------------------------
# held_route.tcl  Routing of chosen nets with every other wire held
# -----------------------------------------------------------------------------

# The global router routes the chosen nets alone: every other net is marked
# special while it runs, which it skips, and the shapes of their wires stand
# in it as obstructions, since it does not count the wires of special nets.
# The detailed router then sees the held wires as the regular wires they
# are, with every rule between regular wires, and routes the nets that have
# guides. It may also rip up a held net that shares a violation with a
# routed wire; a held wire whose shapes change is counted as moved. Run 028
# marked the held nets special with copies of their shapes as special
# wires, and the router applied neither corner spacing nor the end-of-line
# rules against those copies, which left 545 violations at sign-off. The
# access points that the 1.1 route stored go, since they stop the router as
# it writes its own (a crash in dbITerm::setAccessPoint).
#
# A violation left after a round that names a routed or moved net sends
# every signal net that it names to the next round, where those nets are
# routed again with all others held, the last round's wires among them.
proc route_held {touched report_prefix {new_cells {}} {global_layers {}}} {
  set rounds 3
  set moved [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set prefix ${report_prefix}_$round
    lassign [route_round $touched $prefix $new_cells $global_layers] routed moved_now
    foreach name $moved_now { dict set moved $name 1 }
    # Violations between held wires alone stood in the 1.1 route, which
    # sign-off passed, and are left as they are
    set again [dict create]
    set markers 0
    foreach sources [drc_report_sources $prefix.drc.rpt] {
      set ours 0
      foreach name $sources {
        if {[dict exists $routed $name] || [dict exists $moved $name]} { set ours 1 }
      }
      if {!$ours} continue
      incr markers
      foreach name $sources {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set again $name $net }
      }
    }
    utl::info FLW 168 "round $round: [dict size $routed] nets routed, [llength $moved_now] held nets moved, $markers violations on them"
    if {!$markers} break
    if {$round == $rounds} {
      utl::error FLW 168 "$markers violations on routed nets after $rounds rounds, see $prefix.drc.rpt"
    }
    set touched $again
    set new_cells {}
  }
  set file [open ${report_prefix}_moved.txt w]
  puts $file [join [lsort -dictionary [dict keys $moved]] \n]
  close $file
  utl::info FLW 163 "[dict size $moved] held nets moved by the router to meet the rules between wires"
  return [dict size $moved]
}

# The source nets of each violation in a detailed router's report
proc drc_report_sources {path} {
  if {[catch {open $path} file]} { utl::error FLW 168 "router report: $file" }
  set violations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} { lappend names $name }
      }
      lappend violations $names
    } elseif {![regexp {^(violation type:|\s*bbox = |\s*$)} $line]} {
      close $file
      utl::error FLW 168 "router report: unparsed line '$line'"
    }
  }
  close $file
  return $violations
}

# One round: route the chosen nets with every other wire held; returns the
# routed nets and the held nets that the router moved. A layer range in
# global_layers bounds the guides alone: the detailed router keeps the whole
# range, since it stops on a held net with wires outside its own (DRT-0415).
proc route_round {touched report_prefix new_cells {global_layers {}}} {
  set block [ord::get_db_block]

  # New cells stand where fill stood, under wires that had no pins to avoid.
  # A net with a shape below M5 over a new cell is routed again as well, so
  # that the cell's pins can be reached. The boxes go into 2 um bins.
  set bin 2000
  set covered [dict create]
  foreach inst $new_cells {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend covered "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set low_layers {M1 M2 M3 M4}
  set uncovered 0

  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set shapes 0
  set wire_boxes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set over 0
    set net_boxes {}
    $itr begin $wire
    while {!$over && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[dict size $covered] && [over_new_cell $shape $covered $bin $low_layers]} {
          set over 1
          break
        }
        if {![$shape isVia]} {
          lappend net_boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        incr shapes
      }
    }
    if {$over} {
      dict set touched [$net getName] $net
      incr uncovered
      continue
    }
    lappend wire_boxes {*}$net_boxes
    $net setSpecial
    $net clearGuides
    lappend held [list $net [list [$wire length] [$wire count]] [wire_geometry $wire]]
  }
  utl::info FLW 164 "$uncovered nets with wires over new cells are routed again"

  set rewired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  utl::info FLW 161 "[llength $held] nets held with $shapes shapes, [dict size $touched] to route, $rewired of them lose their wires"

  # The clock tree's non-default rules (double spacing on its 74 upper
  # nets) go while the round runs and come back after it. With them the
  # detailed router counted 215 spacing violations between those nets and
  # the supply rails or their neighbours all over the die, which the 1.1
  # layout passed at sign-off, and ripped up and rerouted the clock nets to
  # mend them (run 029). A touched net of the tree is routed by the default
  # rule, as every other signal.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  set touched_rules 0
  foreach entry $rules {
    if {[dict exists $touched [[lindex $entry 0] getName]]} { incr touched_rules }
  }
  utl::info FLW 169 "[llength $rules] non-default rules set aside, $touched_rules of them on nets to route"

  set obstructions {}
  foreach box $wire_boxes {
    lappend obstructions [odb::dbObstruction_create $block {*}$box]
  }
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.25
  if {$global_layers ne ""} {
    set_routing_layers -signal $global_layers
  }
  global_route -congestion_report_file ${report_prefix}_congestion.rpt -verbose
  if {$global_layers ne ""} {
    set_routing_layers -signal [join $::signal_layers -]
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach entry $held {
    [lindex $entry 0] clearSpecial
  }
  # The router settles within a few iterations: in a first trial, the
  # violations that it could not remove stood at 209 from the fifth of them
  detailed_route \
    -output_drc ${report_prefix}.drc.rpt \
    -droute_end_iter 8 \
    -verbose 1

  foreach entry $rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }

  # Held nets that the router moved: the router writes some held wires
  # again with their shapes unchanged (the 74 nets of the tree's rules in
  # run 029), so a wire whose encoding changed is compared shape by shape
  set moved {}
  set rewritten 0
  foreach entry $held {
    lassign $entry net signature geometry
    set wire [$net getWire]
    if {$wire eq "NULL"} { utl::error FLW 162 "held net [$net getName] lost its wire" }
    if {[list [$wire length] [$wire count]] eq $signature} continue
    incr rewritten
    if {[wire_geometry $wire] ne $geometry} { lappend moved [$net getName] }
  }
  utl::info FLW 170 "$rewritten held wires written again by the router, [llength $moved] of them with other shapes"
  set unrouted 0
  dict for {name net} $touched {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { incr unrouted }
  }
  if {$unrouted} { utl::error FLW 162 "$unrouted nets to route have no wire" }
  return [list $touched $moved]
}

# Checksum and count of a wire's shapes, in an order of their own: layer or
# via and box of each, from the database's own decoding
proc wire_geometry {wire} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set shapes [lsort -unique $shapes]
  return [list [llength $shapes] [zlib crc32 [join $shapes \n]]]
}

# A shape below M5 that overlaps a box of the bins, vias by their bottom
# layer
proc over_new_cell {shape covered bin layers} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set layer [[$via getBottomLayer] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  if {$layer ni $layers} { return 0 }
  set x1 [$shape xMin]
  set y1 [$shape yMin]
  set x2 [$shape xMax]
  set y2 [$shape yMax]
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $covered "$x $y"]} continue
      foreach box [dict get $covered "$x $y"] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
      }
    }
  }
  return 0
}

# Fill and decaps in every free site, one set for each threshold flavour
proc place_fill {} {
  global vt_flavours
  set fill_cells {}
  foreach flavour $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
