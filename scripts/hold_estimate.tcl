# -----------------------------------------------------------------------------
# hold_estimate.tcl  Hold slack at FF under one parasitic estimate
# -----------------------------------------------------------------------------

# Reads one routed database with the flow's corners and the SDC of MODE, and
# writes to OUT the hold slack at FF of every endpoint below BOUND ps, with
# PARASITICS either placement (the estimate of the clock-tree and shift-hold
# repairs) or spef (the FF SPEF of the sign-off run, in SPEF). The SDC is read
# before the parasitics, as the flow's stages read it, or after them with
# SDC_AFTER=1, as sign-off reads it: the port budgets' reference register is
# the one nearest the mean arrival when the SDC is read. Two such files of
# one database give the estimate's error per endpoint (scripts/hold_compare).

source [file dirname [info script]]/../flow/scripts/corners.tcl
foreach name {DB MODE PARASITICS OUT} {
  if {![info exists ::env($name)]} { error "hold_estimate: $name is not set" }
}
if {![file exists $::env(DB)]} { error "hold_estimate: no file $::env(DB)" }
set bound [expr {[info exists ::env(BOUND)] ? $::env(BOUND) : 40}]
set after [expr {[info exists ::env(SDC_AFTER)] && $::env(SDC_AFTER)}]

read_db $::env(DB)
stage_settings
set ::clock_tree_built 1

proc load_parasitics {} {
  switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    spef {
      if {![file exists $::env(SPEF)]} { error "hold_estimate: no file $::env(SPEF)" }
      read_spef -corner ff $::env(SPEF)
    }
    default { error "hold_estimate: PARASITICS is placement or spef, not $::env(PARASITICS)" }
  }
}

if {$after} { load_parasitics }
read_constraints flow/sdc/ers_slice.$::env(MODE).sdc
set_propagated_clock [all_clocks]
if {!$after} { load_parasitics }

# The reference register of each clock's port budgets, and how far its
# arrival stands from the mean under these parasitics
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set mean [mean_clock_arrival $clock ff]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set at [sta::time_sta_ui [dict get $arrival $clock ff]]
  puts [format "reference %s %s: %.2f ps at FF, mean %.2f ps, %+.2f ps off" $clock $label $at $mean [expr {$at - $mean}]]
}

set count 0
set out [open $::env(OUT) w]
puts $out "endpoint\tslack"
foreach path [find_timing_paths -path_delay min -slack_max $bound -scenes ff \
                -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $out
if {$count == 0} { error "hold_estimate: no endpoint below $bound ps" }
puts "hold_estimate: $count endpoints below $bound ps ($::env(PARASITICS), SDC [expr {$after ? {after} : {before}}] the parasitics)"
