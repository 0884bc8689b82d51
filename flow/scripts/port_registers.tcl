# -----------------------------------------------------------------------------
# port_registers.tcl  Registers that a port reaches or is fed from
# -----------------------------------------------------------------------------

# Resets and scan ports are left out. The resets reach only synchronizers,
# and scan_en reaches every register. Returns a dict keyed by instance name.
proc port_registers {} {
  set skipped {core_rst_n fab_rst_n scan_en scan_in* scan_out*}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set skip 0
    foreach pattern $skipped { if {[string match $pattern [get_name $port]]} { set skip 1 } }
    if {!$skip} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} { lappend outputs $port }
  }

  # One path to each register that a port reaches, and one from each
  # register that reaches a port. Each register is marked in, out or both.
  set found [dict create]
  foreach {side ports kind} [list -from $inputs in -to $outputs out] {
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [expr {$side eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_name $cell]
      if {[dict exists $found $name] && [dict get $found $name] ne $kind} {
        dict set found $name both
      } else {
        dict set found $name $kind
      }
    }
  }
  return $found
}
