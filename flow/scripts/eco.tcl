# -----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed block
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl

read_db $::env(ROUTE_DB)
stage_settings
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set out $::env(BACKEND_DIR)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics of the routed wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco_before.spef
read_spef -corner ss $out/5_eco_before.spef
read_spef -corner ff $out/5_eco_before.spef
file delete $out/5_eco_before.spef

proc report_state {title} {
  puts "--- $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance
}
report_state "func before repair"

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------

# Each net's pins with their cells' masters and places. A net whose entry
# differs after the repair, or that is new, loses its wires and is routed
# again. Every other wire stays as it is.
# A threshold swap keeps the cell's layout, so a cell counts by its width and
# place and not by its master's name.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] \
        $footprint [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# The fill is taken out for the legalizer and put back in its old places,
# since a decap set down elsewhere crosses the M1 of existing wires. Filling
# all over again gave close to a million markers in the detailed route.
set fill {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fill [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  dict set masters [$inst getName] $footprint
}
set before [net_pins]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

global_route -start_incremental

# Nets of more than 64 pins are kept as they are. Rerouting one of them in
# the ECO's detailed route gave close to a million markers at 42 GB.
set large_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 64} {
    lappend large_nets [get_nets [$net getName]]
  }
}
set_dont_touch $large_nets
utl::info FLW 61 "ECO: [llength $large_nets] nets of more than 64 pins kept"

# Setup and electrical repair keep the delay cells out, as at global route.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $delay_cells
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Shift mode hold, with the func case analysis on the scan ports lifted
read_constraints $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_state "func after repair, before routing"

# -----------------------------------------------------------------------------
# Legalization of the new and resized cells
# -----------------------------------------------------------------------------

# Every other cell is locked, so that the legalizer moves only what the
# repair touched and the wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  if {[dict exists $masters $name] && [dict get $masters $name] eq $footprint} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------

set after [net_pins]
set rerouted 0
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
utl::info FLW 60 "ECO: $new_cells cells added, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt

# -----------------------------------------------------------------------------
# Fill and detailed route
# -----------------------------------------------------------------------------

# Old fill stands where no new or moved cell now is. Where a new cell took
# part of an old fill cell's place, the free sites left are closed with
# single-site fillers of the same flavour, which have no M1 but the rails.
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
proc clashes {occupied y x0 x1} {
  if {![dict exists $occupied $y]} { return 0 }
  foreach span [dict get $occupied $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 1 }
  }
  return 0
}
set db [ord::get_db]
set restored 0
set closed 0
set index 0
foreach entry $fill {
  lassign $entry master_name location orient
  lassign $location x y
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  if {![clashes $occupied $y $x $x1]} {
    set inst [odb::dbInst_create $block $master eco_fill_$index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
    incr restored
    continue
  }
  regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour
  set site [$db findMaster FILLERxp5_ASAP7_75t_$flavour]
  set step [$site getWidth]
  for {set sx $x} {$sx + $step <= $x1} {incr sx $step} {
    if {[clashes $occupied $y $sx [expr {$sx + $step}]]} continue
    set inst [odb::dbInst_create $block $site eco_fill_$index]
    $inst setOrient $orient
    $inst setLocation $sx $y
    $inst setPlacementStatus PLACED
    dict lappend occupied $y [list $sx [expr {$sx + $step}]]
    incr index
    incr closed
  }
}
utl::info FLW 62 "ECO: $restored of [llength $fill] fill cells restored, $closed single sites closed"
global_connect
check_placement -verbose

detailed_route \
  -output_drc $out/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(ECO_DB)
