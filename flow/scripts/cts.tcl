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

# Nets below a root net, through tree buffers and not through clock gates,
# each with the places of its register and clock-gate clock pins.
proc register_nets {root} {
  set found {}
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
        } elseif {[regexp {^(SDFH|DFF|ICG)} $master]} {
          lappend sinks [pin_center $iterm]
        }
      }
      if {[llength $sinks] > 0} { lappend found $net $sinks }
    }
    set nets $next
  }
  return $found
}

# Each macro takes a buffer of its own at its clock pin, fed from above the
# leaf whose registers or clock gates lie nearest. The buffer keeps the extra
# load off the leaf and is the leaf's own cell, so that it matches the leaf's
# delay. A BUFx4f there (run 016) took 85 ps at SS into a register file's two
# clock pins, against 27 to 36 ps for the leaves beside it, and the late
# macros needed 1,019 hold cells on their inputs.
set nets_of [dict create]
set pins_of [dict create]
foreach {iterm root} $macro_clocks {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
  dict set root_of [[$iterm getInst] getName] $root
}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {macro iterms} $pins_of {
  set root [dict get $root_of $macro]
  if {![dict exists $nets_of $root]} {
    dict set nets_of $root [register_nets $root]
  }
  lassign [pin_center [lindex $iterms 0]] pin_x pin_y
  set best_net $root
  set best_distance inf
  foreach {net sinks} [dict get $nets_of $root] {
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  # One level up, so the macro's own buffer takes the place of the leaf's.
  set driver [$best_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} { set best_net [$input getNet] }
    }
  }
  set load_pins {}
  foreach iterm $iterms {
    $iterm connect $best_net
    lappend load_pins [get_pins $macro/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $clock_buffer \
    -net [get_nets [$best_net getName]] -load_pins $load_pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
  puts [format "%-56s %-32s %7.1f um" $macro [$best_net getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement

# -----------------------------------------------------------------------------
# Far sinks of a leaf
# -----------------------------------------------------------------------------

# Sinks that the clustering leaves over join a distant leaf: in run 013 one
# leaf of the middle station spanned 133 um, and its far flops saw 139.6 ps
# of clock slew at TT against 60. In a trial on run 013's scan database,
# buffering every long clock wire again (repair_clock_nets with a 40 um
# bound) shortened them but unbalanced the tree: hold before repair fell
# from -107.8 to -209.5 ps. So only the sinks
# that stand far from their leaf's driver get a buffer of their own at
# their centre. Registers behind a macro from their leaf's driver first move
# to a sibling leaf on their own side.
source [file dirname [info script]]/clock_leaves.tcl
report_clock_leaves 10 $cts_leaf_reach
move_blocked_sinks $cts_leaf_reach
split_far_sinks $cts_leaf_reach $clock_buffer
detailed_placement
report_clock_leaves 10 $cts_leaf_reach

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the SDC is read once more.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port registers to the mean arrival
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival over all registers, so the
# registers at the ports must sit near it. An early one gets a buffer on its
# clock pin, shared with the other early ones of its leaf.
source [file dirname [info script]]/port_registers.tcl
set at_ports [port_registers]
set tolerance 20e-12
set port_buffer BUFx4f_ASAP7_75t_[lindex $vt_flavours 0]
# A register's offset is the larger of its two corners' offsets from the
# mean, so a register counts as early only when it is early at both.
proc port_offsets {} {
  global at_ports
  set offsets {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set means {}
    foreach corner {ss ff} {
      set values {}
      dict for {pin corners} $pins { lappend values [dict get $corners $corner] }
      dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    dict for {pin corners} $pins {
      if {[dict exists $at_ports [get_name [get_cells -of_objects $pin]]]} {
        set offset [expr {max([dict get $corners ss] - [dict get $means ss],
                              [dict get $corners ff] - [dict get $means ff])}]
        lappend offsets $pin $offset
      }
    }
  }
  return $offsets
}

# Late port registers sit behind a clock gate whose branch the tree builder
# left long (the output stage at the east pins). Such a gate's clock pin moves
# up one level first, through the timer's connect_pin, since an odb edit
# leaves the parasitics estimate inconsistent. Registers that this makes
# early are then buffered below.
set late_behind [dict create]
foreach {pin offset} [port_offsets] {
  if {$offset <= $tolerance} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      dict incr late_behind [$source getName]
      break
    }
    if {![regexp {^BUF} [[$source getMaster] getName]]} break
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
}
dict for {gate count} $late_behind {
  if {$count < 8} continue
  set clock_pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal]} { set upper [$input getNet] }
  }
  set pin [get_pins $gate/CLK]
  disconnect_pin [[$clock_pin getNet] getName] $pin
  connect_pin [$upper getName] $pin
  puts "port balance: clock gate $gate with $count late port registers moved up to [$upper getName]"
}
estimate_parasitics -placement

for {set round 0} {$round < 4} {incr round} {
  set early [dict create]
  foreach {pin offset} [port_offsets] {
    if {$offset < -$tolerance} {
      dict lappend early [get_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index 0
  dict for {net pins} $early {
    insert_buffer -buffer_cell $port_buffer -net [get_nets $net] -load_pins $pins \
      -buffer_name port_clock_buffer_${round}_$index -net_name port_clock_${round}_$index
    incr index
  }
  puts "port balance round $round: [llength [concat {*}[dict values $early]]] early registers on $index buffers"
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

report_clock_skew
report_checks -path_delay max -group_path_count 1
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Timing repair at both corners
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -repair_tns 100
source [file dirname [info script]]/hold_groups.tcl
report_hold_groups "func, before hold repair" 10
release_hold_sites cts
# The placeholders leave the timer's parasitics behind them (EST-0104 once
# the far-sink buffers changed), so they are estimated again.
estimate_parasitics -placement
source [file dirname [info script]]/hold_margins.tcl
add_hold_margins $station_hold_extra
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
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
report_clock_leaves 10 $cts_leaf_reach
report_clock_pin_slew "clock tree, placement estimate" $clock_pin_slew_bound

write_db $::env(CTS_DB)
