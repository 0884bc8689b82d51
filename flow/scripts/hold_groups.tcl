# -----------------------------------------------------------------------------
# hold_groups.tcl  Hold endpoints below a margin, by group
# -----------------------------------------------------------------------------

# Groups an endpoint by what it is: a macro input, a register fed from a
# port, a scan input, a station register of the flit path, or any other.
proc hold_group {path} {
  set pin   [get_property $path endpoint]
  set name  [string map {\\ {}} [get_full_name $pin]]
  set cell  [join [lrange [split $name /] 0 end-1] /]
  set start [get_property $path startpoint]
  if {[regexp {u_macro$} $cell]} {
    return macro_inputs
  }
  # A port's pin is the only startpoint without a cell in its name
  if {[string first / [get_full_name $start]] < 0} {
    return port_inputs
  }
  if {[string match */SI $name]} {
    return scan_inputs
  }
  foreach {group pattern} {
    input_slots  {^u_ingress\.g_slot\[\d\]\.u_slot\.q\[}
    header_stage {^header_(data|meta)\[}
    middle       {^middle_q\[}
    east_end     {^east_q\[}
    output_stage {^(mac_flit_(data|hdr)|u_egress\.skid_q)\[}
    write        {\.u_sram\.wdata\[}
    read         {^read_data\[}
  } {
    if {[regexp $pattern $cell]} { return $group }
  }
  return other
}

proc report_hold_groups {title margin} {
  set counts {}
  set worst {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set group [hold_group $path]
    set slack [get_property $path slack]
    dict incr counts $group
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  puts "hold endpoints below $margin ps, $title"
  foreach group [lsort [dict keys $counts]] {
    puts [format "  %-14s %6d  worst %7.1f ps" $group [dict get $counts $group] [dict get $worst $group]]
  }
}
