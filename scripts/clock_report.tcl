# -----------------------------------------------------------------------------
# clock_report.tcl  Clock skew and insertion delay by corner
# -----------------------------------------------------------------------------

source flow/scripts/corners.tcl

read_db $::env(DB)
stage_settings
set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "flow/sdc/ers_slice.func.sdc"}]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef -corner ss $::env(SPEF)
  read_spef -corner ff $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

source flow/scripts/port_registers.tcl
set port_registers [port_registers]
puts "port registers: [dict size $port_registers]"
if {[dict size $port_registers] == 0} {
  puts "CLOCK REPORT FAIL: no port register found"
  exit 1
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Latencies as sign-off measures them, midway between early and late.
source /opt/signoff/sdc.tcl
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

# A clock is judged at each corner: its port registers must lie within 5% of
# its period or 30 ps of the mean over all its registers, whichever is more,
# as the sign-off's clock check holds them on this kit.
set failures {}
set judged 0
puts [format "%-9s %-6s %-10s %7s %9s %9s %9s %9s %11s" \
  clock corner sinks count min_ps max_ps mean_ps skew_ps worst_dev_ps]
dict for {clock pins} $latencies {
  # The period in the SDC's unit, ps
  set period [expr {[get_property [get_clocks $clock] period]}]
  puts [format "%s: period %.1f ps, port-register limit %.1f ps" $clock $period [expr {max(0.05 * $period, 30.0)}]]
  foreach corner {ss ff} {
    set all {}
    set at_ports {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set value [expr {[dict get $corners $corner] * 1e12}]
      lappend all $value
      set inst [get_name [get_cells -of_objects [get_pins $pin]]]
      if {[dict exists $port_registers $inst]} { lappend at_ports $value }
    }
    # Deviation counts from the mean over all registers, which the port
    # budgets use.
    set overall [lindex [summary $all] 3]
    foreach {group values} [list all $all ports $at_ports] {
      if {[llength $values] == 0} continue
      lassign [summary $values] count low high mean
      set deviation [expr {max($high - $overall, $overall - $low)}]
      puts [format "%-9s %-6s %-10s %7d %9.1f %9.1f %9.1f %9.1f %11.1f" \
        $clock $corner $group $count $low $high $mean [expr {$high - $low}] $deviation]
      if {$group eq "ports"} {
        incr judged
        set limit [expr {max(0.05 * $period, 30.0)}]
        if {$deviation > $limit} {
          lappend failures [format "port registers of %s at %s lie %.1f ps from the mean, beyond %.1f ps" \
            $clock $corner $deviation $limit]
        }
      }
    }
  }
}

foreach failure $failures { puts "  $failure" }
if {$judged == 0} {
  puts "CLOCK REPORT FAIL: no clock has port registers with arrivals"
  exit 1
} elseif {[llength $failures] > 0} {
  puts "CLOCK REPORT FAIL: [llength $failures] of $judged clock and corner pairs"
  exit 1
}
puts "CLOCK REPORT PASS: port registers within the limit for $judged clock and corner pairs"
