# -----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch sixteen scan chains by placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl

read_db $::env(PLACED_DB)
stage_settings
# Shift constraints leave scan_en free, so its tree to every SE pin is
# buffered here. Functional mode holds it constant and would skip it.
read_constraints $::env(SHIFT_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

proc is_single_input_cell {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Driver of a net: {port NAME}, {inst INST PIN} or {none}.
proc net_driver {net} {
  if {$net eq "NULL"} { return {none} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {none}
}

# Clock domain of a register: the clock port its CLK pin traces back to,
# through clock gates, buffers and inverters.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    switch [lindex $driver 0] {
      port { return [lindex $driver 1] }
      none { return "" }
    }
    set source [lindex $driver 1]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_single_input_cell $source]} {
      set net [[input_pin $source] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Start of a net's driver path through buffers and inverters.
proc buffered_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "inst"} { return $driver }
    set source [lindex $driver 1]
    if {![is_single_input_cell $source]} { return $driver }
    set net [[input_pin $source] getNet]
  }
  return {none}
}

# Registers reached from a net through buffers and inverters alone.
proc buffered_register_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend found $load }
        } elseif {[is_single_input_cell $load]} {
          lappend next [[output_pin $load] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Registers and domains
# -----------------------------------------------------------------------------

set registers {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    puts "Error: no clock port found for [$inst getName]"
    exit 1
  }
  lappend registers $inst
  dict set domain_of $inst $domain
}
set domains [lsort -unique [dict values $domain_of]]
puts "scan registers: [llength $registers] in domains $domains"

# -----------------------------------------------------------------------------
# Synchronizer stages
# -----------------------------------------------------------------------------

# A first stage takes a reset pin or a register of the other domain through
# buffers alone, and feeds exactly one register of its own domain. That
# register must follow it in the chain, or the first stage would drive a
# second flop and fail the crossing rules.
set reset_ports {core_rst_n fab_rst_n}
set follower [dict create]
foreach inst $registers {
  set domain [dict get $domain_of $inst]
  set source [buffered_source [[$inst findITerm D] getNet]]
  switch [lindex $source 0] {
    port {
      if {[lindex $source 1] ni $reset_ports} continue
    }
    inst {
      set driver [lindex $source 1]
      if {![dict exists $domain_of $driver]} continue
      if {[dict get $domain_of $driver] eq $domain} continue
    }
    default { continue }
  }
  set loads [buffered_register_loads [[$inst findITerm QN] getNet]]
  set same {}
  foreach load $loads {
    if {[dict get $domain_of $load] eq $domain} { lappend same $load }
  }
  if {[llength $same] == 1} {
    dict set follower $inst [lindex $same 0]
  }
}
puts "synchronizer first stages: [dict size $follower]"

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Units keep a first stage and its second stage together.
set second_stages [dict values $follower]
set units {}
foreach inst $registers {
  if {$inst in $second_stages} continue
  set unit [list $inst]
  set probe $inst
  while {[dict exists $follower $probe]} {
    set probe [dict get $follower $probe]
    lappend unit $probe
  }
  lappend units $unit
}

# Serpentine through horizontal bands, two bands a chain, so that each chain
# covers a compact strip and ends near where it starts.
set die [$block getDieArea]
set band_height [expr {max(1, ([$die yMax] - [$die yMin]) / (2 * $chain_count))}]
set domain_size [dict create]
foreach domain $domains { dict set domain_size $domain 0 }
dict for {inst domain} $domain_of { dict incr domain_size $domain }

# The smaller domain comes first, so the one crossing in the sequence falls
# inside a single chain.
set sequence {}
foreach domain [lsort -command {apply {{a b} {
      global domain_size
      expr {[dict get $domain_size $a] - [dict get $domain_size $b]}
    }}} $domains] {
  set keyed {}
  foreach unit $units {
    set inst [lindex $unit 0]
    if {[dict get $domain_of $inst] ne $domain} continue
    lassign [center $inst] x y
    set band [expr {($y - [$die yMin]) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [lindex $entry 2]
  }
}

# Cut into balanced chains at unit boundaries.
set total [llength $registers]
set chains {}
set current {}
set placed 0
foreach unit $sequence {
  set target [expr {round(double($total) * ([llength $chains] + 1) / $chain_count)}]
  if {[llength $current] > 0 && [llength $chains] < $chain_count - 1
      && $placed + [llength $unit] / 2.0 > $target} {
    lappend chains $current
    set current {}
  }
  lappend current {*}$unit
  incr placed [llength $unit]
}
lappend chains $current

# -----------------------------------------------------------------------------
# Ports and tie-offs
# -----------------------------------------------------------------------------

# The net behind a port's input buffer. Placement gives unread ports none,
# so such a port gets its buffer here.
proc port_input_net {name} {
  global block port_buffer_master
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
      return [[output_pin $load] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "[string map {[ _ ] {}} $name]_buffer"]
  set buffered [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  place_near $buffer [$box xCenter] [$box yCenter]
  return $buffered
}

# The RTL ties each scan_out low. Returns the pin that the gate must drive,
# after cutting it from the tie net.
proc scan_out_pin {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {[lindex $driver 0] eq "inst"} {
    set source [lindex $driver 1]
    if {[regexp {^BUF} [[$source getMaster] getName]]} {
      set pin [input_pin $source]
      $pin disconnect
      return $pin
    }
  }
  $bterm disconnect
  return $bterm
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set and_master [$db findMaster AND2x2_ASAP7_75t_[lindex $vt_flavours 0]]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx4f_ASAP7_75t_[lindex $vt_flavours 0]]
foreach master [list $and_master $latch_master $port_buffer_master] {
  if {$master eq "NULL"} { utl::error FLW 102 "scan cell master missing from the database" }
}
set scan_en_net [port_input_net scan_en]
set clock_nets [dict create]
foreach domain $domains {
  dict set clock_nets $domain [[$block findBTerm $domain] getNet]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set report [open $::env(SCAN_CHAINS) w]
set failures 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set previous_net [port_input_net "scan_in\[$c\]"]
  set previous_domain ""
  set crossings 0
  foreach inst $chain {
    set domain [dict get $domain_of $inst]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Lockup latch on the launching clock, open while it is low, so the
      # capture edge of the other domain cannot race the shifted bit.
      incr crossings
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$c"]
      set link [odb::dbNet_create $block "scan_lockup_link_$c"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [dict get $clock_nets $previous_domain]
      [$latch findITerm Q] connect $link
      place_near $latch {*}[center $inst]
      set previous_net $link
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_en_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_domain $domain
  }

  # Gate on scan_en so the port stays low in functional mode. A port left
  # without its buffer, since the tie had none, gets one.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$c"]
  set gated [odb::dbNet_create $block "scan_out_gated_$c"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gated
  place_near $gate {*}[center [lindex $chain end]]
  set port_pin [scan_out_pin "scan_out\[$c\]"]
  if {[catch {$port_pin getInst}]} {
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$c"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$c"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $port_pin connect $buffered
    set box [$port_pin getBBox]
    place_near $buffer [$box xCenter] [$box yCenter]
  } else {
    $port_pin connect $gated
  }

  set last [lindex $chain end]
  if {[dict exists $follower $last]} {
    puts "Error: chain $c ends on synchronizer stage [$last getName]"
    incr failures
  }
  if {$crossings > 1} {
    puts "Error: chain $c crosses clock domains $crossings times"
    incr failures
  }
  puts $report "chain $c length [llength $chain] crossings $crossings"
  foreach inst $chain {
    puts $report "  [dict get $domain_of $inst] [$inst getName]"
  }
}
close $report

# Tie cells that only fed scan_out are left without loads.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[output_pin $inst] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set lengths {}
foreach chain $chains { lappend lengths [llength $chain] }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "chain lengths: $lengths"
if {[llength $chains] != $chain_count} {
  puts "Error: [llength $chains] chains built"
  incr failures
}
if {$longest - $shortest > 2} {
  puts "Error: chains differ by [expr {$longest - $shortest}] registers"
  incr failures
}
if {[tcl::mathop::+ {*}$lengths] != $total} {
  puts "Error: chains hold [tcl::mathop::+ {*}$lengths] of $total registers"
  incr failures
}
if {$failures > 0} { exit 1 }

# -----------------------------------------------------------------------------
# Repair and legalize
# -----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(SCAN_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
