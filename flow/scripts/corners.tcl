# -----------------------------------------------------------------------------
# corners.tcl  Slow and fast corners for the back-end stages
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $::env(BACKEND_THREADS)
source $platform_dir/liberty_suppressions.tcl

# The SRAM and register file have a typical view only, read into both corners.
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}

# -----------------------------------------------------------------------------
# Cell choice and wires
# -----------------------------------------------------------------------------

# Called once the database is read, since both need its masters and layers.
proc stage_settings {} {
  global dont_use_cells platform_dir signal_layers clock_layers
  set_dont_use $dont_use_cells
  # Delay cells are freed for hold repair, where one replaces several buffers.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Reads an SDC and stops on any constraint that names nothing.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $problems]} {
    utl::error FLW 101 "$sdc: [llength $problems] constraint problems, first: [lindex $problems 0]"
  }
}

# Frees the sites that placement kept beside the input-slot flops for this
# stage's hold repair (hold_site_cts_*, hold_site_route_*).
proc release_hold_sites {stage} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold_site_${stage}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  utl::info FLW 70 "$count hold sites released for the $stage hold repair"
}
