# -----------------------------------------------------------------------------
# route.tcl  Global route, repair, fill and detailed route
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl

read_db $::env(SHIFT_DB)
stage_settings
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set out $::env(BACKEND_DIR)

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# M2 and M3 carry the pin access of the 7.5-track cells, so they keep more
# room back than the stock quarter.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25

global_route \
  -guide_file $out/route.guide \
  -congestion_iterations 100 \
  -congestion_report_file $out/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

estimate_parasitics -global_routing
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's technology file has no antenna rules and no diode cell, so this
# only shows that nothing needs repair.
check_antennas -report_file $out/antenna.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Decaps go in before detailed routing so that the router sees their M1.
# Each threshold flavour has its own implant, so each needs its own fill.
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route \
  -output_drc $out/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(ROUTE_DB)
