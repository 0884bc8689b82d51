# -----------------------------------------------------------------------------
# hold_cells.tcl  Hold cells of one database by endpoint group
# -----------------------------------------------------------------------------

# Each cell that a hold repair inserted (hold*, the hold_site_* placeholders
# aside) goes to the group of the endpoint it serves: the register and macro
# pins reached from its output through at most twelve gates, or the port
# that feeds it. Writes one line per cell to OUT and prints the counts.

source flow/settings.tcl
foreach name {DB OUT} {
  if {![info exists ::env($name)]} { error "hold_cells: $name is not set" }
}
if {![file exists $::env(DB)]} { error "hold_cells: no database $::env(DB)" }
read_db $::env(DB)
set block [ord::get_db_block]

proc register_group {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {u_macro$} $name]} { return macro_inputs }
  foreach {group pattern} {
    input_slots  {^u_ingress\.g_slot\[\d\]\.u_slot\.q\[}
    header_stage {^header_(data|meta)\[}
    middle       {^middle_q\[}
    east_end     {^east_q\[}
    output_stage {^(mac_flit_(data|hdr)|u_egress\.skid_q)\[}
    write        {\.u_sram\.wdata\[}
    read         {^read_data\[}
  } {
    if {[regexp $pattern $name]} { return $group }
  }
  return other
}

proc is_endpoint {inst} {
  global macro_masters
  set master [[$inst getMaster] getName]
  expr {[regexp {^(SDF|DFF|DLL|ICG)} $master] || $master in $macro_masters}
}

# Endpoint pins reached from the given input pins ({inst mterm} pairs)
proc endpoints_of {pins} {
  set found {}
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $pins] && [llength $found] < 4} {incr depth} {
    set next {}
    foreach {inst mterm} $pins {
      if {[is_endpoint $inst]} {
        lappend found [$inst getName] $mterm
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] { lappend found port:[$bterm getName] {} }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} { lappend next [$load getInst] [[$load getMTerm] getName] }
        }
      }
    }
    set pins $next
  }
  return $found
}

# Source of a chain of hold cells: a port, through its input buffer or not
proc fed_from_port {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match hold* [$inst getName]]} continue
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}

set counts [dict create]
set areas [dict create]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [string match hold_site* $name]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]

  # Loads past any further hold cells
  set loads {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          if {[string match hold* [[$load getInst] getName]]} {
            lappend next [$load getInst]
          } else {
            lappend loads [$load getInst] [[$load getMTerm] getName]
          }
        }
      }
    }
    set frontier $next
  }

  set ends [endpoints_of $loads]
  set group other
  if {[llength $ends]} {
    lassign $ends end_inst end_pin
    if {$end_pin eq "SI"} {
      set group scan_inputs
    } elseif {$end_pin eq "ENA"} {
      set group clock_gates
    } elseif {[string match port:* $end_inst]} {
      set group port_outputs
    } else {
      set group [register_group $end_inst]
    }
  }
  if {$group ne "scan_inputs" && [fed_from_port $inst]} { set group port_inputs }
  dict incr counts $group
  dict set areas $group [expr {[dict exists $areas $group] ? [dict get $areas $group] + $area : $area}]
  puts $out [join [list $name [$master getName] [format %.4f $area] $group [lindex $ends 0]/[lindex $ends 1]] \t]
}
close $out

set total 0
set total_area 0.0
puts [format "hold cells in %s" $::env(DB)]
foreach group [lsort [dict keys $counts]] {
  puts [format "  %-14s %6d  %8.1f um2" $group [dict get $counts $group] [dict get $areas $group]]
  incr total [dict get $counts $group]
  set total_area [expr {$total_area + [dict get $areas $group]}]
}
puts [format "  %-14s %6d  %8.1f um2" total $total $total_area]
