# -----------------------------------------------------------------------------
# eco_repair.tcl  Slew, setup and hold on the patch's own paths
# -----------------------------------------------------------------------------

# The repair runs on the stitched block ahead of its one route, so that the
# nets it changes are routed with the rest of the patch's. Every net reads
# the placement estimate: the patch's nets have no wires yet, and the 1.1
# wires of the nets that gained pins no longer reach them. Every net among
# start cells alone is dont_touch, so the repair can buffer only the nets
# that reach new cells. A start cell that the resizer gives another size
# takes its own size back, since it may not move; threshold swaps stay. The
# swap stage later reads the extracted block and mends what the estimate
# missed by swaps alone.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/patch_guards.tcl

read_db $::env(ECO_SCAN_DB)
stage_settings
set block [ord::get_db_block]
set out $::env(BACKEND_DIR)
set start [eco_read_placements $::env(START_PLACES)]
set ::clock_tree_built 1

estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc report_state {title} {
  puts "--- $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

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

# -----------------------------------------------------------------------------
# Start held
# -----------------------------------------------------------------------------

proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  return $base
}

set master_of [dict create]
set status_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $start [$inst getName]]} {
    dict set master_of [$inst getName] [$inst getMaster]
    dict set status_of [$inst getName] [$inst getPlacementStatus]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {$new} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
utl::info FLW 165 "[llength $held_nets] start nets held"

foreach mode {shift func} {
  set_mode $mode
  report_state "$mode before repair"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
dict for {name status} $status_of {
  [$block findInst $name] setPlacementStatus LOCKED
}

# Delay cells serve hold alone, as in the 1.1 flow. The hold margin is the
# 1.1 flow's, from the placement estimate's measured error against sign-off
# (9.11 ps at most on register endpoints, run 020's final database)
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $delay_cells
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -max_wire_length $max_signal_wire
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
report_state "func after repair"

set_mode shift
report_state "shift before its hold repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
report_state "shift after repair"
set_mode func

detailed_placement
check_placement -verbose

# Start cells keep their size
set restored 0
dict for {name master} $master_of {
  set inst [$block findInst $name]
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} base
  if {[footprint $inst] ne $base} {
    $inst swapMaster $master
    incr restored
  }
}
utl::info FLW 166 "$restored start cells took their own size back"

foreach net $held_nets { $net setDoNotTouch 0 }
dict for {name status} $status_of {
  [$block findInst $name] setPlacementStatus $status
}
foreach mode {shift func} {
  set_mode $mode
  report_state "$mode at the end of the repair"
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match spare_* [$inst getName]] &&
      [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells [$inst getName]
  }
}
check_start_cells $::env(START_PLACES)
check_new_cells $new_cells
write_db $::env(ECO_REPAIR_DB)
