# -----------------------------------------------------------------------------
# cts_repair.tcl  Scan order, timing repair and legalization on the tree
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl

read_db $::env(TREE_DB)
stage_settings
# The parasitics come before the SDC: its port budgets count from the register
# nearest the mean clock arrival when it is read, and read on bare wires that
# register stood 13.55 ps before the mean at FF in run 020's layout, where the
# placement estimate put it 1.25 ps off (scripts/hold_estimate.tcl). Sign-off
# reads its SDC after the SPEF.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_leaves.tcl

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

# Chains stitched at placement join leaves whose arrivals differ by tens of
# ps, and SI hold is timed in func too, since the SI arcs of SDFH do not
# depend on SE. The chains are stitched again on the built tree, in a session
# of their own: after the tree stage's edits, the repair inside the re-stitch
# stopped on signal 11 in RepairDesign::repairDriver.
source [file dirname [info script]]/scan_order.tcl
reorder_scan_chains $::env(SCAN_CHAINS) $::env(CTS_SCAN_CHAINS)

# -----------------------------------------------------------------------------
# Timing repair at both corners
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -repair_tns 100
source [file dirname [info script]]/hold_groups.tcl
report_hold_groups "func, before hold repair" 10
release_hold_sites cts
# The placeholders leave the timer's parasitics behind them (EST-0104 once
# the far-sink buffers changed), so they are estimated again.
estimate_parasitics -placement
source [file dirname [info script]]/hold_margins.tcl
add_hold_margins $station_hold_extra
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

foreach name {ss ff} {
  puts "scene $name"
  report_checks -path_delay max -scenes $name -group_path_count 1 -format end
  report_checks -path_delay min -scenes $name -group_path_count 1 -format end
}
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_leaves 10 $cts_leaf_reach
report_clock_pin_slew "clock tree, placement estimate" $clock_pin_slew_bound

write_db $::env(CTS_DB)
