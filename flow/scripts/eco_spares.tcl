# -----------------------------------------------------------------------------
# eco_spares.tcl  Spare-cell islands for later metal-only changes
# -----------------------------------------------------------------------------

# Called after remove_fillers, with every other cell placed and locked.
proc place_spare_islands {report} {
  global tie_low tie_high vt_flavours
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      utl::error FLW 135 "spare cells are already placed ([$inst getName])"
    }
  }

  # ---------------------------------------------------------------------------
  # Island mix
  # ---------------------------------------------------------------------------

  # Spares take the flavour of the flops, because a metal-only change cannot
  # swap an implant later.
  set flavour [lindex $vt_flavours 0]
  set mix {
    dff    DFFHQNx1  2
    ao22   AO22x1    1
    aoi21  AOI21x1   1
    oai21  OAI21x1   1
    buf    BUFx4f    1
    nand2  NAND2x1   2
    nor2   NOR2x1    2
    inv    INVx2     3
  }

  # Pins tied high, every other input low. A gate then acts as a smaller
  # gate of the inputs that a fix moves, so the rest stay on their ties: a
  # NAND2 or NOR2 with one input moved is an inverter, AOI21 is a NAND2 of A1
  # and A2 or a NOR2 of A1 and B, OAI21 a NOR2 of A1 and A2 or a NAND2 of A1
  # and B, and AO22 an AND2 of A1 and A2 or an OR2 of A1 and B1.
  set tied_high {
    NAND2x1  {A B}
    AOI21x1  {A1 A2}
    OAI21x1  {B}
    AO22x1   {A2 B2}
  }

  # Tie cells first, so that they take the middle of the island
  set cells [list [list tielo [lindex $tie_low 0]] [list tiehi [lindex $tie_high 0]]]
  foreach {kind base count} $mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $kind ${base}_ASAP7_75t_$flavour]
    }
  }
  foreach cell $cells {
    if {[$db findMaster [lindex $cell 1]] eq "NULL"} {
      utl::error FLW 134 "spare master [lindex $cell 1] is not in the database"
    }
  }

  # ---------------------------------------------------------------------------
  # Cells before the spares
  # ---------------------------------------------------------------------------

  # Cells that the ECO placed but left unlocked are held through the spares'
  # legalization and released after it.
  set before {}
  set released {}
  set logic_area 0.0
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend released $inst
    }
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }

  utl::teeStringBegin
  report_design_area
  set area_before [string trim [utl::teeStringEnd]]

  # ---------------------------------------------------------------------------
  # Wall, logic band and keep-outs
  # ---------------------------------------------------------------------------

  set wall {}
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      set margin [$halo getBox]
      lappend blocked [list [expr {[$box xMin] - [$margin xMin]}] [expr {[$box yMin] - [$margin yMin]}] \
        [expr {[$box xMax] + [$margin xMax]}] [expr {[$box yMax] + [$margin yMax]}]]
    }
    if {[$box yMin] == [$core yMin]} {
      lappend wall [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $wall] == 0} {
    utl::error FLW 134 "no macro stands on the south edge of the core"
  }
  set wall [lsort -integer -index 0 $wall]
  set wall_top [tcl::mathfunc::max {*}[lmap macro $wall {lindex $macro 2}]]

  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend blocked {*}$blockages

  # The replay timer's cells take the free sites within 20 um of the range
  # result register, so no spare goes there.
  set keepout_pattern {u_ack.word_*}
  set keepout [expr {20 * $dbu}]
  set register {}
  foreach inst [$block getInsts] {
    if {[string match $keepout_pattern [$inst getName]]} {
      set box [$inst getBBox]
      if {$register eq {}} {
        set register [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $register x0 y0 x1 y1
      set register [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {$register eq {}} {
    utl::warn FLW 137 "no cell matches $keepout_pattern, so no keep-out is left for the range result register"
  } else {
    lassign $register x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
  }

  # ---------------------------------------------------------------------------
  # Island centres
  # ---------------------------------------------------------------------------

  # Islands about 45 um apart leave no cell of the band farther than 45 um
  # from one. A fix that goes out to an island and back then adds at most
  # 90 um of wire, less than the 120 um that the route stage leaves
  # unbuffered, so it needs no repeater of its own.
  set pitch [expr {45.0 * $dbu}]
  set band_width  [expr {[$core xMax] - [$core xMin]}]
  set band_height [expr {[$core yMax] - $wall_top}]
  set columns [expr {max(1, round($band_width / $pitch))}]
  set rows    [expr {max(1, round($band_height / $pitch))}]
  set pitch_x [expr {$band_width / double($columns)}]
  set pitch_y [expr {$band_height / double($rows)}]

  set islands {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend islands [list band \
        [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] \
        [expr {$wall_top + ($row + 0.5) * $pitch_y}]]
    }
  }

  # One island in each gap of the wall (the channels and the south gate), at
  # the middle of the depth below the blockage over its mouth
  foreach west [lrange $wall 0 end-1] east [lrange $wall 1 end] {
    set gap_west [lindex $west 1]
    set gap_east [lindex $east 0]
    set has_rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east && [$box yMax] <= $wall_top} {
        set has_rows 1
        break
      }
    }
    if {!$has_rows} continue
    set mouth $wall_top
    foreach box $blockages {
      lassign $box x0 y0 x1 y1
      if {$x0 < $gap_east && $x1 > $gap_west && $y0 < $mouth} { set mouth $y0 }
    }
    lappend islands [list wall [expr {($gap_west + $gap_east) / 2.0}] [expr {([$core yMin] + $mouth) / 2.0}]]
  }

  # ---------------------------------------------------------------------------
  # Free runs of sites
  # ---------------------------------------------------------------------------

  # Cells by the row they stand on. A cell taller than a row is kept out
  # as a box.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] > $row_height} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set row_data {}
  set runs {}
  set free_band 0.0
  set free_wall 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set origin [lindex [$row getOrigin] 0]
    set step [$row getSpacing]
    set cuts {}
    if {[dict exists $taken $y0]} { set cuts [dict get $taken $y0] }
    foreach area $blocked {
      lassign $area x0 b0 x1 b1
      if {$b0 < $y1 && $b1 > $y0} { lappend cuts [list $x0 $x1] }
    }
    set free {}
    set start [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $start} { lappend free [list $start [expr {min($x0, [$box xMax])}]] }
      if {$x1 > $start} { set start $x1 }
      if {$start >= [$box xMax]} break
    }
    if {$start < [$box xMax]} { lappend free [list $start [$box xMax]] }

    set sites {}
    foreach run $free {
      lassign $run x0 x1
      set x0 [expr {$origin + int(ceil(($x0 - $origin) / double($step))) * $step}]
      set x1 [expr {$origin + int(floor(($x1 - $origin) / double($step))) * $step}]
      if {$x1 <= $x0} continue
      lappend sites [list $x0 $x1]
      set area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
      if {$y0 >= $wall_top} {
        set free_band [expr {$free_band + $area}]
      } else {
        set free_wall [expr {$free_wall + $area}]
      }
    }
    lappend row_data [list $origin $y0 $y1 $step [$row getOrient]]
    lappend runs $sites
  }

  # ---------------------------------------------------------------------------
  # Placement of each island
  # ---------------------------------------------------------------------------

  # Each cell takes the free run nearest the island's centre, measured from
  # the cell's centre, within this reach (um)
  set reach [expr {20.0 * $dbu}]
  set placed {}
  set island 0
  foreach centre $islands {
    lassign $centre region cx cy
    set used {}
    set members {}
    foreach cell $cells {
      lassign $cell kind master_name
      set master [$db findMaster $master_name]
      set width [$master getWidth]
      set best {}
      set best_distance $reach
      set index 0
      foreach data $row_data sites $runs {
        lassign $data origin y0 y1 step orient
        set dy [expr {abs(($y0 + $y1) / 2.0 - $cy)}]
        if {$dy < $best_distance} {
          foreach run $sites {
            lassign $run x0 x1
            if {$x1 - $x0 < $width} continue
            set x [expr {max($x0, min($x1 - $width, $cx - $width / 2.0))}]
            set x [expr {$origin + int(round(($x - $origin) / double($step))) * $step}]
            if {$x < $x0} { incr x $step }
            if {$x + $width > $x1} { incr x -$step }
            if {$x < $x0} continue
            set distance [expr {abs($x + $width / 2.0 - $cx) + $dy}]
            if {$distance < $best_distance} {
              set best [list $index $run $x]
              set best_distance $distance
            }
          }
        }
        incr index
      }
      if {$best eq {}} {
        utl::error FLW 130 [format "spare %s of island %d finds no free sites within %.1f um of (%.2f, %.2f)" \
          $kind $island [expr {$reach / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
      }

      lassign $best index run x
      lassign [lindex $row_data $index] origin y0 y1 step orient
      lassign $run x0 x1
      set sites [lsearch -all -inline -not -exact [lindex $runs $index] $run]
      if {$x > $x0} { lappend sites [list $x0 $x] }
      if {$x + $width < $x1} { lappend sites [list [expr {$x + $width}] $x1] }
      lset runs $index $sites

      dict incr used $kind
      set name spare_${island}_${kind}_[expr {[dict get $used $kind] - 1}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus PLACED
      lappend members $inst
    }

    # Ties
    set nets [dict create \
      L [odb::dbNet_create $block spare_${island}_tie_lo] \
      H [odb::dbNet_create $block spare_${island}_tie_hi]]
    foreach inst $members {
      set master [$inst getMaster]
      regsub {_ASAP7_75t_.*$} [$master getName] {} base
      foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set pin [$term getName]
        if {$master eq [$db findMaster [lindex $tie_low 0]] && $pin eq [lindex $tie_low 1]} {
          [$inst findITerm $pin] connect [dict get $nets L]
        } elseif {$master eq [$db findMaster [lindex $tie_high 0]] && $pin eq [lindex $tie_high 1]} {
          [$inst findITerm $pin] connect [dict get $nets H]
        } elseif {[$term getIoType] eq "INPUT"} {
          set level [expr {[dict exists $tied_high $base] && $pin in [dict get $tied_high $base] ? "H" : "L"}]
          [$inst findITerm $pin] connect [dict get $nets $level]
        }
      }
    }
    dict set placed $island [list $region $cx $cy $members]
    incr island
  }

  # Supplies first, since global_connect passes over dont_touch cells. The
  # flops stay free of it, because the tree builder refuses a dont_touch
  # flop (ODB-0370).
  global_connect
  set spares [concat {*}[lmap {island entry} $placed {lindex $entry 3}]]
  foreach inst $spares {
    if {![string match {spare_*_dff_*} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }

  # ---------------------------------------------------------------------------
  # Legalization and checks
  # ---------------------------------------------------------------------------

  set chosen [lmap inst $spares {$inst getLocation}]
  detailed_placement
  check_placement -verbose

  set moved 0
  foreach inst $spares location $chosen {
    if {[$inst getLocation] ne $location} { incr moved }
  }
  check_spare_cells $spares $blocked

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
      lassign [dict get $before $name] location orient
      utl::error FLW 131 [format "%s moved from (%.3f, %.3f) %s while the spares were placed" $name \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $orient]
    }
  }
  foreach inst $released {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 138 "[dict size $before] cells keep their place and orientation, [llength $spares] spares in [dict size $placed] islands"

  # ---------------------------------------------------------------------------
  # Report
  # ---------------------------------------------------------------------------

  utl::teeStringBegin
  report_design_area
  set area_after [string trim [utl::teeStringEnd]]

  set counts {}
  set counts_by_master {}
  set spare_area 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regsub {^spare_\d+_(.*)_\d+$} [$inst getName] {\1} kind
    dict set counts [$master getName] kind $kind
    dict set counts [$master getName] area $area
    dict incr counts_by_master [$master getName]
    set spare_area [expr {$spare_area + $area}]
  }
  set um [expr {double($dbu)}]

  set out [open $report w]
  puts $out "Spare-cell islands of [$block getName]"
  puts $out ""
  puts $out [format "%-34s %s" "before the spares" $area_before]
  puts $out [format "%-34s %s" "with the spares" $area_after]
  puts $out [format "%-34s %.1f um2" "logic cells (no taps or macros)" $logic_area]
  puts $out [format "%-34s %.1f um2 in the band, %.1f um2 in the wall gaps" "free sites outside keep-outs" $free_band $free_wall]
  puts $out [format "%-34s %.2f x %.2f um, from y %.2f um" "logic band" [expr {$band_width / $um}] [expr {$band_height / $um}] [expr {$wall_top / $um}]]
  puts $out [format "%-34s %.2f um in x, %.2f um in y (%d columns, %d rows)" "band pitch" [expr {$pitch_x / $um}] [expr {$pitch_y / $um}] $columns $rows]
  puts $out [format "%-34s %.1f um" "farthest band point from an island" [expr {($pitch_x + $pitch_y) / 2.0 / $um}]]
  puts $out [format "%-34s %d in the band, %d in the wall gaps" "islands" [expr {$columns * $rows}] [expr {[dict size $placed] - $columns * $rows}]]
  puts $out [format "%-34s %d cells, %.2f um2, %.2f%% of the logic cells, %.3f%% of the free sites" "spares" \
    [llength $spares] $spare_area [expr {100.0 * $spare_area / $logic_area}] [expr {100.0 * $spare_area / ($free_band + $free_wall)}]]
  puts $out [format "%-34s %d" "spares moved by legalization" $moved]
  if {$register ne {}} {
    lassign $register x0 y0 x1 y1
    puts $out [format "%-34s x %.2f to %.2f um, y %.2f to %.2f um" "keep-out around $keepout_pattern" \
      [expr {($x0 - $keepout) / $um}] [expr {($x1 + $keepout) / $um}] [expr {($y0 - $keepout) / $um}] [expr {($y1 + $keepout) / $um}]]
  }

  puts $out ""
  puts $out [format "%-24s %-6s %6s %11s" Master Kind Count "Area (um2)"]
  foreach master [lsort [dict keys $counts_by_master]] {
    set count [dict get $counts_by_master $master]
    puts $out [format "%-24s %-6s %6d %11.3f" $master [dict get $counts $master kind] $count \
      [expr {$count * [dict get $counts $master area]}]]
  }
  puts $out [format "%-24s %-6s %6d %11.3f" total "" [llength $spares] $spare_area]

  puts $out ""
  puts $out [format "%-6s %-6s %9s %9s   %-19s %-19s" Island Region "Centre x" "Centre y" "Cells x (um)" "Cells y (um)"]
  dict for {island entry} $placed {
    lassign $entry region cx cy members
    set boxes [lmap inst $members {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    puts $out [format "%-6d %-6s %9.2f %9.2f   %-19s %-19s" $island $region [expr {$cx / $um}] [expr {$cy / $um}] \
      [format "%.2f to %.2f" [expr {$x0 / $um}] [expr {$x1 / $um}]] \
      [format "%.2f to %.2f" [expr {$y0 / $um}] [expr {$y1 / $um}]]]
  }
  close $out
}

# Each spare clear of the blocked areas (boxes in database units), with its
# supplies and every input connected
proc check_spare_cells {spares blocked} {
  foreach inst $spares {
    set box [$inst getBBox]
    foreach area $blocked {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        utl::error FLW 133 "spare [$inst getName] overlaps a macro, blockage, halo or keep-out after legalization"
      }
    }
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {[$term getNet] ne "NULL"} continue
      if {$type in {POWER GROUND}} {
        utl::error FLW 136 "spare [$inst getName] has no supply on [[$term getMTerm] getName]"
      }
      if {[$term isInputSignal] || $type eq "CLOCK"} {
        utl::error FLW 132 "spare [$inst getName] has input [[$term getMTerm] getName] unconnected"
      }
    }
  }
}
