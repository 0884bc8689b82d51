# -----------------------------------------------------------------------------
# route.tcl  Global route, repair, fill and detailed route
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl

read_db $::env(SHIFT_DB)
stage_settings
# The placement estimate comes before the SDC: its port budgets count from the register
# nearest the mean clock arrival when it is read, and read on bare wires that
# register stood 13.55 ps before the mean at FF in run 020's layout, where the
# placement estimate put it 1.25 ps off (scripts/hold_estimate.tcl). Sign-off
# reads its SDC after the SPEF.
set ::clock_tree_built 1
estimate_parasitics -placement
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

# -----------------------------------------------------------------------------
# M6 over the replay-buffer wall
# -----------------------------------------------------------------------------

# M6 is the one horizontal signal layer over the SRAMs. Each M6 guide that
# overlaps the wall takes one track across its span, so a sweep along x
# gives the demand at every column against the tracks left after the
# adjustment.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wall_top 0
set wall_bottom inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set wall_top [expr {max($wall_top, [$box yMax] / double($dbu))}]
  set wall_bottom [expr {min($wall_bottom, [$box yMin] / double($dbu))}]
}
set events {}
set guides [open $out/route.guide]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5 || [lindex $line 4] ne "M6"} continue
  lassign $line x1 y1 x2 y2
  if {$y2 / double($dbu) <= $wall_bottom || $y1 / double($dbu) >= $wall_top} continue
  lappend events [list $x1 1] [list $x2 -1]
}
close $guides
set demand 0
set peak 0
foreach event [lsort -integer -index 0 [lsort -integer -index 1 $events]] {
  incr demand [lindex $event 1]
  set peak [expr {max($peak, $demand)}]
}
set tracks [expr {int(($wall_top - $wall_bottom) / 0.064 * 0.75)}]
puts [format "M6 over the wall (y %.1f to %.1f um): peak demand %d of %d tracks" \
  $wall_bottom $wall_top $peak $tracks]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
source [file dirname [info script]]/clock_leaves.tcl
report_clock_pin_slew "global route" $clock_pin_slew_bound

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# The scan enable nets reach flops all over the band, and the router takes
# their long spans on M2 and M3, where the estimate from global route reads
# their slew at half of the extracted value. A fanout limit keeps each of
# their segments short. The setup margin covers the 15 ps that detailed
# routing took from the worst path.
global_route -start_incremental
set_max_fanout 24 [current_design]

# The delay cells are freed for hold repair only. As fanout buffers they gave
# 412 ps of slew on 1,574 pins of run 010.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $delay_cells

# Long flit-path wires climb out of the wall channels and detour above the
# wall on M2 to M4. In run 016 a BUFx3 drove 141 um of distance over 212 um
# of wire, 35 fF, and its load saw 381.9 ps of slew at SS against 320, where
# global route had estimated it under the repair's target. A length bound
# buffers such wires whatever the estimate reads.
repair_design -slew_margin 20 -max_wire_length $max_signal_wire
repair_timing -setup -setup_margin 25 -repair_tns 100
unset_dont_use $delay_cells
source [file dirname [info script]]/hold_groups.tcl
report_hold_groups "func, before hold repair" 10
release_hold_sites route
# The placeholders leave the timer's parasitics behind them (EST-0104 once
# the far-sink buffers changed), so they are estimated again.
estimate_parasitics -global_routing
source [file dirname [info script]]/hold_margins.tcl
add_hold_margins $station_hold_extra
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 40

# Shift mode hold on the global-route estimate, which placement parasitics
# alone left 15.4 ps short at FF from scan_in in run 010. The func case
# analysis on the scan ports is lifted for this and set again after.
read_constraints $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
add_hold_margins $station_hold_extra
report_hold_groups "shift, before hold repair" 10
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 10
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# Ending the incremental route detours some wires that the repair judged on
# their first guides. In run 023 a BUFx2 reached three register-file write
# pins and the next buffer over 91 um, and that load read 370 ps of slew at
# the end of global route and 366 ps at sign-off, against 320. On a trial of
# this stage it read 198 ps before the reroute. A second slew pass on the
# final guides buffers such nets. It has no wire bound, since with one the
# trial split 65 long wires and lost 190 ps of setup.
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_use $delay_cells
repair_design -slew_margin 20
unset_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_slew.rpt

estimate_parasitics -global_routing
foreach name {ss ff} {
  puts "scene $name"
  report_checks -path_delay max -scenes $name -group_path_count 3 -format end
  report_checks -path_delay min -scenes $name -group_path_count 3 -format end
}
report_checks -path_delay min
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew
report_clock_pin_slew "global route, after repair" $clock_pin_slew_bound

# A trial ends here with GR_ONLY=1, so that an idea is judged at global
# route before a detailed route is spent on it.
if {[info exists ::env(GR_ONLY)] && $::env(GR_ONLY)} {
  write_db $out/5_1_global_route.odb
  exit
}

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
