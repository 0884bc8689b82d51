# -----------------------------------------------------------------------------
# cts.tcl  Clock tree and its arrivals by group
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
move_blocked_sinks $cts_leaf_reach $clock_buffer
split_far_sinks $cts_leaf_reach $clock_buffer
detailed_placement
report_clock_leaves 10 $cts_leaf_reach

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the SDC is read once more.
# The placement estimate comes first, so that the budgets' reference register
# is chosen on estimated wires, as the later stages choose it.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clocks ahead of their registers
# -----------------------------------------------------------------------------

# Off by default (macro_clock_lead 0): in run 021 the buffers moved onto
# long nets near the root, and the gain at the clock tree was lost at global
# route.
source [file dirname [info script]]/clock_targets.tcl
if {$macro_clock_lead > 0} {
  lead_macro_clocks $macro_clock_lead $macro_clock_reach $macro_setup_keep
}

# -----------------------------------------------------------------------------
# Port registers and the header stage to their targets
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival over all registers, and the port
# paths have -min 0, so a register fed from a port meets hold with the least
# delay when it is clocked early, and one that drives a port when it is
# clocked late. The input slots and the output stage each stand behind their
# own clock gates, which move to the targets first. Both targets stand at 0:
# in run 021 the slot gates reached -10 ps at FF only on level-1 nets, whose
# clock-pin slew read 215 ps at global route. The header stage takes
# the slots' data through the slot select one cycle later, so its gate
# follows the slots' arrival, no more than header_slot_lag behind. Clocked
# earlier, it moves the misses on to the middle station and the buffer
# write registers that it feeds.
set port_buffer BUFx4f_ASAP7_75t_[lindex $vt_flavours 0]
balance_gates ports [list \
  u_ingress.g_slot\[0\].u_slot.u_cg_station.u_icg $port_input_offset \
  u_ingress.g_slot\[1\].u_slot.u_cg_station.u_icg $port_input_offset \
  u_egress.u_out.u_cg_station.u_icg $port_output_offset \
  u_egress.u_skid.u_cg_station.u_icg $port_output_offset] \
  $port_gate_tolerance -$port_offset_room $port_offset_room $port_buffer \
  $clock_buffer $gate_move_slew
set slot_pins {}
foreach slot {0 1} {
  lappend slot_pins {*}[gate_sinks [find_inst u_ingress.g_slot\[$slot\].u_slot.u_cg_station.u_icg]]
}
set slot_offset [dict get [offset_from [mean_arrival $slot_pins] [register_mean]] ff]
set header_targets {}
set station_targets {}
for {set group 0} {$group < 5} {incr group} {
  lappend header_targets u_ingress.u_header.g_group\[$group\].u_station.u_cg_station.u_icg \
    [expr {$slot_offset + $header_slot_lag}]
  foreach station {u_middle_station u_east_station} {
    lappend station_targets $station.g_group\[$group\].u_station.u_cg_station.u_icg 0
  }
}
balance_gates header $header_targets $port_gate_tolerance -$header_offset_room $header_offset_room \
  $port_buffer $clock_buffer $gate_move_slew

# The tree builder balances the gated branches coarsely: in a trial the
# middle station's groups 0 and 1 came 58 and 64 ps after the mean at FF,
# and the stage from the header missed hold by up to 54.6 ps.
balance_gates stations $station_targets $port_gate_tolerance -$header_offset_room $header_offset_room \
  $port_buffer $clock_buffer $gate_move_slew

# The other port registers are each brought within tolerance of the target
# of their kind: fed from a port, driving one, or both.
source [file dirname [info script]]/port_registers.tcl
set at_ports [port_registers]
set tolerance 20e-12
set port_targets [dict create in [expr {$port_input_offset * 1e-12}] \
                              out [expr {$port_output_offset * 1e-12}] both 0.0]
# A register's offset is the larger of its two corners' offsets from the
# mean, less its target, so a register counts as early only when it is early
# at both.
proc port_offsets {} {
  global at_ports port_targets
  set offsets {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set means {}
    foreach corner {ss ff} {
      set values {}
      dict for {pin corners} $pins { lappend values [dict get $corners $corner] }
      dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    dict for {pin corners} $pins {
      set name [get_name [get_cells -of_objects $pin]]
      if {[dict exists $at_ports $name]} {
        set target [dict get $port_targets [dict get $at_ports $name]]
        set offset [expr {max([dict get $corners ss] - [dict get $means ss],
                              [dict get $corners ff] - [dict get $means ff]) - $target}]
        lappend offsets $pin $offset
      }
    }
  }
  return $offsets
}

# Late port registers sit behind a clock gate whose branch the tree builder
# left long. Such a gate's clock pin moves up one level first. Registers
# that this makes early are then buffered below.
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
set balanced {}
foreach {name target} [list u_ingress.g_slot\[0\].u_slot.u_cg_station.u_icg 0 \
    u_ingress.g_slot\[1\].u_slot.u_cg_station.u_icg 0 u_egress.u_out.u_cg_station.u_icg 0 \
    u_egress.u_skid.u_cg_station.u_icg 0 {*}$header_targets {*}$station_targets] {
  lappend balanced [[find_inst $name] getName]
}
dict for {gate count} $late_behind {
  if {$count < 8 || $gate in $balanced} continue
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

write_db $::env(TREE_DB)
