# -----------------------------------------------------------------------------
# cts.tcl  Clock tree, timing repair and legalization
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl

read_db $::env(SCAN_DB)
stage_settings
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_[lindex $vt_flavours 0]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# before their channel registers. Their pins are cut here and hung on the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks $iterm $net
    $iterm disconnect
  }
}
puts "macro clock pins cut: [expr {[llength $macro_clocks] / 2}]"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# -----------------------------------------------------------------------------

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Leaf nets below a root net, through tree buffers and not through clock
# gates, each with the places of its register clock pins.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
          lappend sinks [pin_center $iterm]
        }
      }
      if {[llength $sinks] > 0} { lappend leaves $net $sinks }
    }
    set nets $next
  }
  return $leaves
}

set leaves_of [dict create]
foreach {iterm root} $macro_clocks {
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [leaf_nets $root]
  }
  lassign [pin_center $iterm] pin_x pin_y
  set best_net $root
  set best_distance inf
  foreach {leaf sinks} [dict get $leaves_of $root] {
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $leaf
      }
    }
  }
  $iterm connect $best_net
  puts [format "%-48s %-32s %7.1f um" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [$best_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the SDC is read once more.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_checks -path_delay max -group_path_count 1
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Timing repair at both corners
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

foreach name {ss ff} {
  puts "scene $name"
  report_checks -path_delay max -scenes $name -group_path_count 1 -format end
  report_checks -path_delay min -scenes $name -group_path_count 1 -format end
}
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_clock_skew

write_db $::env(CTS_DB)
