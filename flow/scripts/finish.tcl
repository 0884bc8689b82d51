# -----------------------------------------------------------------------------
# finish.tcl  Extraction, final timing, drop and hand-off views
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl

read_db $::env(ECO_DB)
stage_settings
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set out $::env(BACKEND_DIR)

# -----------------------------------------------------------------------------
# Views that the extraction does not need
# -----------------------------------------------------------------------------

# The DEF and database are written ahead of extraction, which drops the
# router's patches.
write_db $::env(FINAL_DB)
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
write_abstract_lef -bloat_occupied_layers $out/6_final.lef

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef

# -----------------------------------------------------------------------------
# Timing by corner
# -----------------------------------------------------------------------------

foreach name {ss ff} {
  puts "corner $name"
  report_checks -path_delay max -scenes $name -group_path_count 1 -format end
  report_checks -path_delay min -scenes $name -group_path_count 1 -format end
  report_checks -path_delay max -scenes $name -fields {slew capacitance fanout} \
    > $out/6_final_setup_$name.rpt
  report_checks -path_delay min -scenes $name -fields {slew capacitance fanout} \
    > $out/6_final_hold_$name.rpt
}
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Static drop
# -----------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the solver.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Bumps of each rail stand bump_pitch apart along a row. The rows lie at
# y = (2j + 1) x P / 8 with the rails alternating, so rows of one rail stand
# P / 2 apart, where P is the die height. The solver takes whole microns.
set block      [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set rail_rows  [expr {int(round($die_height / 2.0))}]
set bump_step  [expr {int(round($bump_pitch))}]
utl::info FLW 195 [format "drop analysis bumps: %d um along a row, %d um between rows of a rail (P / 2 = %.3f um)" \
    $bump_step $rail_rows [expr {$die_height / 2.0}]]
set_pdnsim_source_settings -bump_dx $bump_step -bump_dy $rail_rows -bump_size 16
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -corner ss -source_type BUMPS -voltage_file $out/6_final_vdd.csv
analyze_power_grid -net VSS -corner ss -source_type BUMPS -voltage_file $out/6_final_vss.csv
