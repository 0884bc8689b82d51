# -----------------------------------------------------------------------------
# held_route.tcl  Routing of chosen nets with every other wire held
# -----------------------------------------------------------------------------

# The detailed router rips up and reroutes every regular net it sees, and
# deletes the regular wires of special nets. So each net that keeps its
# wires has them detached while the routers run, and is made special with a
# copy of every shape as a special wire, which the routers read as fixed.
# The held nets' guides from the 1.1 route go, or the detailed router looks
# for their pins, and so do the access points that the 1.1 route stored,
# which stop the router as it writes its own (a crash in
# dbITerm::setAccessPoint). Afterwards each net takes its own wire back, and
# the size of each wire's encoding is compared with what it was.
proc route_held {touched report_prefix {new_cells {}}} {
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
    set signature [list [$wire length] [$wire count]]
    set copy [odb::dbSWire_create $net ROUTED]
    set over 0
    set net_boxes 0
    $itr begin $wire
    while {!$over && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[dict size $covered] && [over_new_cell $shape $covered $bin $low_layers]} {
          set over 1
          break
        }
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $copy $via $x $y NONE
        } else {
          set box [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          odb::dbSBox_create $copy {*}$box NONE
          lappend wire_boxes $box
          incr net_boxes
        }
        incr shapes
      }
    }
    if {$over} {
      set wire_boxes [lrange $wire_boxes 0 end-$net_boxes]
      odb::dbSWire_destroy $copy
      dict set touched [$net getName] $net
      incr uncovered
      continue
    }
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire $copy $signature]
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

  # The global router does not count the special wires of signal nets, so
  # the held wires stand in it as obstructions while it runs, and it routes
  # around the tracks that they fill.
  set obstructions {}
  foreach box $wire_boxes {
    lappend obstructions [odb::dbObstruction_create $block {*}$box]
  }
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.25
  global_route -congestion_report_file ${report_prefix}_congestion.rpt -verbose
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  detailed_route \
    -output_drc ${report_prefix}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  set changed 0
  foreach entry $held {
    lassign $entry net wire copy signature
    odb::dbSWire_destroy $copy
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      incr changed
      continue
    }
    $wire attach $net
    if {[list [$wire length] [$wire count]] ne $signature} { incr changed }
  }
  if {$changed} { utl::error FLW 162 "$changed held nets changed their wires" }
  set unrouted 0
  dict for {name net} $touched {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { incr unrouted }
  }
  if {$unrouted} { utl::error FLW 162 "$unrouted nets to route have no wire" }
  utl::info FLW 163 "[llength $held] held nets keep their wires, [dict size $touched] routed"
  return [llength $held]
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
