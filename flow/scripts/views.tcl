# -----------------------------------------------------------------------------
# views.tcl  Liberty view of the routed block
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $::env(BACKEND_THREADS)
source $platform_dir/liberty_suppressions.tcl

# One corner per session, since with both loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1

# The chip times its own drivers into these ports, so the view must not hold
# the SDC's driving cell as well. Its command is skipped while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ers_slice_$corner $::env(VIEW_LIB)
