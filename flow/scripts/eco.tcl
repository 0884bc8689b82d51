# -----------------------------------------------------------------------------
# eco.tcl  Threshold swaps on the routed block
# -----------------------------------------------------------------------------

# The last timing misses are mended on the routed database by swapping cells
# between threshold flavours only. The three flavours of a cell share one
# layout but for the implant, so no cell moves or grows and every wire stays
# as detailed routing left it: the stage needs no routing, only a new GDS.
# A hold miss takes a slower flavour on its path (SLVT to LVT to RVT) where
# the setup slack through the cell allows it; a setup miss then takes faster
# flavours (RVT to LVT to SLVT) where the hold slack through the cell allows it.
#
# An earlier form of this stage resized cells and added delay cells, which
# needs routing again; its detailed route on the routed block diverged twice
# (981,117 markers at 30% of the first pass, run 013).

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_guards.tcl

read_db $::env(ROUTE_DB)
stage_settings
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set out $::env(BACKEND_DIR)
set block [ord::get_db_block]

# Setup slack that a cell must keep through it before it takes a slower
# flavour and the hold slack before it takes a faster one, and the slack that
# each endpoint is brought to. The setup target is near release 1.1's worst
# setup margin (+32.4 ps, run 025), so that the swaps keep that margin on
# the paths that the 1.2 patch slows: with a target of 2 ps they stopped at
# +4.3 ps on the register read, and with 30 ps reached +31.2 ps (run 029).
set setup_guard 40
set hold_target 2
set hold_guard  15
set setup_target 30
set rounds      12

# -----------------------------------------------------------------------------
# Parasitics of the routed wires
# -----------------------------------------------------------------------------

# Extracted in a session of its own (eco_extract.tcl), since extraction
# reorders the wires of the database it runs on.
set ::env(ECO_SPEF) $out/5_eco_before.spef
exec openroad -exit -no_init -threads $::env(BACKEND_THREADS) \
  [file dirname [info script]]/eco_extract.tcl >@ stdout 2>@ stderr
read_spef -corner ss $out/5_eco_before.spef
read_spef -corner ff $out/5_eco_before.spef
file delete $out/5_eco_before.spef

proc report_state {title} {
  puts "--- $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# Footprint and place of every cell, to show at the end that none changed
set before [footprints]
set cells_before [llength [$block getInsts]]

# -----------------------------------------------------------------------------
# Modes and flavours
# -----------------------------------------------------------------------------

# Shift mode, with the func case analysis on the scan ports lifted, as the
# hold repairs of the clock-tree and route stages have it
proc set_mode {mode} {
  if {$mode eq "func"} {
    read_constraints $::env(FLOW_SDC)
  } else {
    read_constraints $::env(SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_in*]
  }
  set_propagated_clock [all_clocks]
}

proc flavour_cell {master order} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} { return "" }
  if {![dict exists $order $flavour]} { return "" }
  set name ${base}_ASAP7_75t_[dict get $order $flavour]
  if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
  return $name
}
set slower {SL L L R}
set faster {R L L SL}

# For each endpoint below the target in the present mode, the output pins of
# its data path from the endpoint back to the startpoint. The clock network
# before the startpoint is left out: a clock buffer feeds other endpoints too.
# The names are read out in full first, since a swap updates the timing, after
# which the path objects of the search are no longer valid.
proc candidates {delay target} {
  set lists {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $target \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {$name eq $start} { set data 1 }
      if {$data && [get_property $pin direction] eq "output"} {
        lappend drivers $name
      }
    }
    lappend lists [lreverse $drivers]
  }
  return $lists
}

# The slack of each pin of the lists in the present mode, for the guard
proc pin_slacks {lists property} {
  set slacks {}
  foreach drivers $lists {
    foreach name $drivers {
      if {[dict exists $slacks $name]} continue
      set slack [get_property [get_pins $name] $property]
      if {$slack eq ""} { set slack -1e9 }
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Swaps the first cell on each list, from the endpoint back, that has a
# flavour in the given order and whose guard slack is at least the guard.
# Cells in keep are passed over.
proc swap_round {lists order guards guard tag {keep {}}} {
  set swaps 0
  set done {}
  foreach drivers $lists {
    foreach name $drivers {
      set inst [get_cells -of_objects [get_pins $name]]
      set inst_name [get_full_name $inst]
      if {[dict exists $keep $inst_name]} continue
      if {[dict exists $done $inst_name]} break
      set master [get_property $inst ref_name]
      set cell [flavour_cell $master $order]
      if {$cell eq ""} continue
      set slack $guard
      foreach g $guards {
        if {[dict get $g $name] < $slack} { set slack [dict get $g $name] }
      }
      if {$slack < $guard} continue
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      puts "$tag swap $inst_name $master -> $cell"
      dict set done $inst_name 1
      incr swaps
      break
    }
  }
  return $swaps
}

# -----------------------------------------------------------------------------
# Slew by faster flavours, guarded by hold in both modes
# -----------------------------------------------------------------------------

# The pins over their slew limit, read from the timer's violator report
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  return [slew_report_pins [utl::teeStringEnd]]
}

# Each pin over its limit names the driver of its net (or is one); the driver
# takes a faster flavour, which sharpens its edge without moving it.
proc slew_candidates {} {
  set lists {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} continue
    }
    set driver_name [get_full_name $driver]
    if {[lsearch -exact $lists [list $driver_name]] < 0} { lappend lists [list $driver_name] }
  }
  return $lists
}

set slew_swapped {}
set_mode func
for {set round 0} {$round < 3} {incr round} {
  set lists [slew_candidates]
  puts "slew round $round: [llength $lists] drivers over their limit"
  if {[llength $lists] == 0} break
  set func_hold [pin_slacks $lists slack_min]
  set_mode shift
  set shift_hold [pin_slacks $lists slack_min]
  set_mode func
  set swaps [swap_round $lists $faster [list $func_hold $shift_hold] $hold_guard slew]
  foreach drivers $lists {
    dict set slew_swapped [get_full_name [get_cells -of_objects [get_pins [lindex $drivers 0]]]] 1
  }
  puts "slew round $round: $swaps cells to a faster flavour"
  if {$swaps == 0} break
}

# -----------------------------------------------------------------------------
# Setup by faster flavours, guarded by hold in both modes
# -----------------------------------------------------------------------------

set_mode func
report_state "func before threshold swaps for setup"
for {set round 0} {$round < $rounds} {incr round} {
  set lists [candidates max $setup_target]
  if {[llength $lists] == 0} break
  set func_hold [pin_slacks $lists slack_min]
  set_mode shift
  set shift_hold [pin_slacks $lists slack_min]
  set_mode func
  set swaps [swap_round $lists $faster [list $func_hold $shift_hold] $hold_guard setup]
  puts "func setup round $round: [llength $lists] endpoints, $swaps cells to a faster flavour"
  if {$swaps == 0} break
}
report_state "func after threshold swaps for setup"

# -----------------------------------------------------------------------------
# Hold by slower flavours, guarded by setup in func
# -----------------------------------------------------------------------------

foreach mode {func shift} {
  set_mode $mode
  report_state "$mode before threshold swaps for hold"
  for {set round 0} {$round < $rounds} {incr round} {
    set lists [candidates min $hold_target]
    if {[llength $lists] == 0} break
    set_mode func
    set func_setup [pin_slacks $lists slack_max]
    set swaps [swap_round $lists $slower [list $func_setup] $setup_guard hold $slew_swapped]
    set_mode $mode
    puts "$mode hold round $round: [llength $lists] endpoints, $swaps cells to a slower flavour"
    if {$swaps == 0} break
  }
  report_state "$mode after threshold swaps for hold"
}

set_mode func
report_state "func at the end"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# -----------------------------------------------------------------------------
# Nothing moved or grew
# -----------------------------------------------------------------------------

check_footprints $before $cells_before

write_db $::env(ECO_DB)
