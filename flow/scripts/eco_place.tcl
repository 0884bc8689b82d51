# -----------------------------------------------------------------------------
# eco_place.tcl  New cells into free sites near their loads
# -----------------------------------------------------------------------------

# Fill and decaps come out, every start cell is locked, and each new cell
# starts at the centre of the cells it connects to before the detailed
# placer moves it to the nearest free site. Fill goes back before routing.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/patch_guards.tcl
source [file dirname [info script]]/eco_spares.tcl

read_db $::env(PATCH_DB)
stage_settings
set block [ord::get_db_block]
set out $::env(BACKEND_DIR)
set start [eco_read_placements $::env(START_PLACES)]

remove_fillers

# -----------------------------------------------------------------------------
# Lock the start
# -----------------------------------------------------------------------------

set status_of [dict create]
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    dict set status_of [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
  }
}
utl::info FLW 150 "[dict size $status_of] start cells locked, [llength $new_cells] new cells to place"

# -----------------------------------------------------------------------------
# Starting points
# -----------------------------------------------------------------------------

# Each new cell goes to the mean of its neighbours' places, where a new
# neighbour counts once it has a place. Nets of many pins (the reset, the
# register bus) say little about where a cell belongs and are left out.
set position [dict create]
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 24} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $position [$neighbour getName]]} {
          lassign [dict get $position [$neighbour getName]] x y
        } elseif {[$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    utl::error FLW 145 "new cell [$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}[dict get $position [$inst getName]]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Legal sites and spares
# -----------------------------------------------------------------------------

# The patch gathers at the read mux and the ack result register, and packed
# there its pins outnumber the tracks that the held 1.1 wires leave over it
# (run 028: 1,398 of 1,704 routing violations within 20 um). Two sites of
# padding on each side of every new cell spread it.
set padded {}
foreach inst $new_cells {
  lappend padded [sta::find_instance [$inst getName]]
}
set_placement_padding -instances $padded -left 2 -right 2
detailed_placement

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------

# New flops go with the leaf of the nearest start flop on the ungated
# core_clk tree. A group of a few joins that leaf. A larger group would load
# the leaf well beyond its siblings, so it gets a leaf buffer of its own, of
# the sibling's master, fed from the sibling's parent net and placed among
# its flops.
source [file dirname [info script]]/scan_order.tcl

set leaf_flops {}
set new_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $start [$inst getName]]} {
    lappend new_flops $inst
  } elseif {[string match clknet_leaf_*_core_clk_regs [[[$inst findITerm CLK] getNet] getName]]} {
    lappend leaf_flops [list $inst {*}[scan_center $inst]]
  }
}
if {[llength $leaf_flops] == 0} { utl::error FLW 146 "no start flop on a core_clk_regs leaf" }

set groups [dict create]
foreach inst $new_flops {
  lassign [scan_center $inst] x y
  set best inf
  foreach entry $leaf_flops {
    lassign $entry other ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set leaf [[$other findITerm CLK] getNet]
    }
  }
  dict lappend groups [$leaf getName] $inst
}

set shared_limit 3
set buffer_limit 12
set new_buffers 0
dict for {leaf_name members} $groups {
  set leaf [$block findNet $leaf_name]
  if {[llength $members] <= $shared_limit} {
    foreach inst $members { [$inst findITerm CLK] connect $leaf }
    utl::info FLW 152 "$leaf_name takes [llength $members] new flops"
    continue
  }
  set driver [[$leaf getFirstOutput] getInst]
  set parent [[scan_pin $driver input] getNet]
  set members [lsort -command {apply {{a b} {
    expr {[lindex [scan_center $a] 0] - [lindex [scan_center $b] 0]}
  }}} $members]
  set parts [expr {([llength $members] + $buffer_limit - 1) / $buffer_limit}]
  set size [expr {([llength $members] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set name "eco_clock_leaf_$new_buffers"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block "${name}_core_clk_regs"]
    $net setSigType CLOCK
    [scan_pin $buffer input] connect $parent
    [scan_pin $buffer output] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      [$inst findITerm CLK] connect $net
      lassign [scan_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    incr new_buffers
    utl::info FLW 152 "$name beside [$driver getName] takes [llength $group] new flops"
  }
}
detailed_placement

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

place_spare_islands $out/7_2_spares.rpt
check_placement -verbose

set distance 0
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} continue
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] px py
  set distance [expr {max($distance, abs($px - $x) + abs($py - $y))}]
}
utl::info FLW 151 [format "new cells legalized, largest step %.2f um" \
  [expr {$distance / double([$block getDbUnitsPerMicron])}]]

dict for {name status} $status_of {
  [$block findInst $name] setPlacementStatus $status
}
check_start_cells $::env(START_PLACES)
check_new_cells [lmap inst $new_cells {$inst getName}] 0

write_db $::env(ECO_PLACE_DB)
