# -----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in scan shift mode
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl

read_db $::env(CTS_DB)
stage_settings
# The parasitics come before the SDC: its port budgets count from the register
# nearest the mean clock arrival when it is read, and read on bare wires that
# register stood 13.55 ps before the mean at FF in run 020's layout, where the
# placement estimate put it 1.25 ps off (scripts/hold_estimate.tcl). Sign-off
# reads its SDC after the SPEF.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# In shift both clock pins run in phase, so the AHB crossings, the lockup
# latches and scan_en to every SE pin get hold checks that functional mode
# never makes. Functional hold is already met, and setup at 10 ns is not
# at risk, so only hold is repaired here.
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach name {ss ff} {
  puts "scene $name"
  report_checks -path_delay min -scenes $name -group_path_count 1 -format end
  report_checks -path_delay max -scenes $name -group_path_count 1 -format end
}
report_worst_slack -min
report_tns -min

write_db $::env(SHIFT_DB)
