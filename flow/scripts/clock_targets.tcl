# -----------------------------------------------------------------------------
# clock_targets.tcl  Clock arrivals set per group on the built tree
# -----------------------------------------------------------------------------

# Arrival of core_clk in ps, midway between early and late, at each corner,
# at one clock pin: {ss VALUE ff VALUE}. Empty where core_clk does not reach.
proc pin_arrival {pin {required 1}} {
  sta::worst_slack_cmd max
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $clocks core_clk]} {
    if {$required} { utl::error FLW 80 "no clock arrival at [get_full_name $pin]" }
    return {}
  }
  dict map {corner seconds} [dict get $clocks core_clk] { expr {$seconds * 1e12} }
}

proc mean_arrival {pins} {
  set sums {ss 0.0 ff 0.0}
  foreach pin $pins {
    dict for {corner value} [pin_arrival $pin] {
      dict set sums $corner [expr {[dict get $sums $corner] + $value}]
    }
  }
  dict map {corner sum} $sums { expr {$sum / max(1, [llength $pins])} }
}

# Mean over every register of core_clk, macros left out, as the port budgets
# take it
proc register_mean {} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sums {ss 0.0 ff 0.0}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set sums $corner [expr {[dict get $sums $corner] + $seconds * 1e12}]
    }
  }
  dict map {corner sum} $sums { expr {$sum / [dict size $pins]} }
}

# Netlist readers differ in escaping the brackets of generate blocks
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc offset_from {arrival mean} {
  dict map {corner value} $arrival { expr {$value - [dict get $mean $corner]} }
}

# Register clock pins below a clock gate, through the tree's buffers
proc gate_sinks {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^BUF} $master]} {
          set output [[$load findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
          lappend found [get_pins [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return $found
}

# The net one tree buffer above the net of a clock pin, or NULL at the root
proc net_above {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set buffer [$driver getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} { return NULL }
  return [[$buffer findITerm A] getNet]
}

# Moves one clock pin to another net through the timer, since an odb edit
# leaves the parasitics estimate inconsistent
proc move_clock_pin {iterm net} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  disconnect_pin [[$iterm getNet] getName] $pin
  connect_pin [$net getName] $pin
}

# -----------------------------------------------------------------------------
# Clock gates to a target offset
# -----------------------------------------------------------------------------

# Each gate's registers are brought within tolerance of their target offset
# from the register mean at FF, where hold is at risk, one step at a time. A
# late gate moves one tree level up, an early one gets a buffer of its own on
# its clock pin. A move up that leaves the offset outside low to high (ps)
# at either corner, or gains nothing, is taken back, since the levels near
# the root are slower at SS than at FF, and a buffer goes in only with 30 ps
# of room below high. targets: {gate_name offset_ps ...}
proc gate_offset {gate mean} {
  offset_from [mean_arrival [gate_sinks $gate]] $mean
}

# The mean is taken once a call: one gate's move shifts it by about 1 ps.
proc balance_gates {label targets tolerance low high buffer_cell repeater_cell slew_bound} {
  set mean [register_mean]
  set step 0
  foreach {name target} $targets {
    set gate [find_inst $name]
    if {$gate eq "NULL"} { utl::error FLW 81 "clock gate $name not found" }
    if {[llength [gate_sinks $gate]] == 0} { utl::error FLW 82 "clock gate $name drives no register" }
    set clock_pin [$gate findITerm CLK]
    set offset [gate_offset $gate $mean]
    for {set round 0} {$round < 4} {incr round} {
      set error [expr {[dict get $offset ff] - $target}]
      set previous [$clock_pin getNet]
      set mover $clock_pin
      set repeater ""
      if {$error > $tolerance} {
        # Once a gate has its repeater, the repeater's input moves instead
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match gate_repeater_* [[$driver getInst] getName]]} {
          set mover [[$driver getInst] findITerm A]
          set previous [$mover getNet]
        }
        set upper [net_above $mover]
        if {$upper eq "NULL"} break
        move_clock_pin $mover $upper
        set action "up to [$upper getName]"
        # The upper nets reach far: both gates of the input slots read 150 ps
        # of clock-pin slew at SS on a level-1 net in a trial. The gate then
        # takes a tree buffer of its own beside the net's driver, which
        # drives the long wire alone. Beside the gate, the buffer cost more
        # than the level saved.
        estimate_parasitics -placement
        set gate_pin [get_pins [string map {\\ {}} [$gate getName]]/CLK]
        if {$mover eq $clock_pin && [get_property $gate_pin slew_max] > $slew_bound} {
          set repeater gate_repeater_${label}_$step
          lassign [pin_xy [$upper getFirstOutput]] x y
          insert_buffer -buffer_cell $repeater_cell -net [get_nets [$upper getName]] -load_pins $gate_pin \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name $repeater -net_name gate_repeater_clock_${label}_$step
          set repeater [[[$clock_pin getNet] getFirstOutput] getInst]
          incr step
          append action " with a repeater"
        }
      } elseif {$error < -$tolerance && max([dict get $offset ff], [dict get $offset ss]) + 30 < $high} {
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$previous getName]] \
          -load_pins [get_pins [string map {\\ {}} [$gate getName]]/CLK] \
          -location [lmap value [$gate getLocation] {expr {$value / 1000.0}}] \
          -buffer_name gate_clock_buffer_${label}_$step -net_name gate_clock_${label}_$step
        incr step
        set action "delayed by a [lindex [split $buffer_cell _] 0]"
      } else {
        break
      }
      estimate_parasitics -placement
      set moved [gate_offset $gate $mean]
      set outside [expr {min([dict get $moved ff], [dict get $moved ss]) < $low
                         || max([dict get $moved ff], [dict get $moved ss]) > $high}]
      if {[string match up* $action] && ([dict get $moved ff] > [dict get $offset ff] - 1.0
          || [get_property [get_pins [string map {\\ {}} [$gate getName]]/CLK] slew_max] > $slew_bound)} {
        set outside 1
      }
      puts [format "  %s: %-52s %+6.1f ps FF %+6.1f ps SS, %s: %+6.1f ps FF %+6.1f ps SS%s" \
        $label $name [dict get $offset ff] [dict get $offset ss] $action \
        [dict get $moved ff] [dict get $moved ss] [expr {$outside ? ", taken back" : ""}]]
      if {$outside && [string match up* $action]} {
        if {$repeater ne ""} {
          set cells [get_cells -quiet [string map {\\ {}} [$repeater getName]]]
          if {[llength $cells] != 1} { utl::error FLW 86 "repeater [$repeater getName] not found" }
          remove_buffers $cells
          estimate_parasitics -placement
        }
        move_clock_pin $mover $previous
        estimate_parasitics -placement
        break
      }
      set offset $moved
    }
    set offset [gate_offset $gate $mean]
    puts [format "%s: %-52s at %+6.1f ps FF, %+6.1f ps SS, target %+5.1f ps FF" \
      $label $name [dict get $offset ff] [dict get $offset ss] $target]
  }
}

# -----------------------------------------------------------------------------
# Macro clocks ahead of their data registers
# -----------------------------------------------------------------------------

# Registers whose outputs reach a macro's data, address and enable pins,
# through at most a few gates
proc macro_source_registers {macro} {
  set found [dict create]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && ![string match *clk [[$iterm getMTerm] getName]]} { lappend pins $iterm }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $pins] > 0} {incr depth} {
    set next {}
    foreach iterm $pins {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        dict set found [$source getName] [$source findITerm CLK]
      } elseif {![regexp {^(ICG|DLL)} $master] && ![[$source getMaster] isBlock]} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set pins $next
  }
  dict values $found
}

# Each macro's clock buffer moves to the free (ungated) tree net whose
# arrival, plus the buffer's own delay, comes closest to lead ps at FF ahead
# of the mean arrival at the registers that feed the macro. The fakeram and
# fakeregfile views ask 50 ps of hold on every input at every corner, so a
# macro clocked level with its registers needs delay cells on every input.
# A macro clocked further ahead than that moves later, toward its target.
proc lead_macro_clocks {lead reach setup_keep} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![regexp {^BUF} [[$source getMaster] getName]]} continue
    if {[string match macro_clock_buffer_* [$source getName]]} continue
    if {[clock_gated $net]} continue
    set arrival [pin_arrival [get_pins [string map {\\ {}} [$source getName]]/Y] 0]
    if {$arrival eq ""} continue
    lappend candidates [list $net [pin_xy $driver] $arrival]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} continue
    set load NULL
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    set macro [$load getInst]
    set registers [macro_source_registers $macro]
    if {[llength $registers] == 0} {
      utl::error FLW 83 "no registers found that feed [$macro getName]"
    }
    set sources [mean_arrival [lmap iterm $registers {get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK}]]
    set macro_pin [get_pins [string map {\\ {}} [$macro getName]]/[[$load getMTerm] getName]]
    set buffer_input [get_pins [string map {\\ {}} [$inst getName]]/A]
    set own_delay [expr {[dict get [pin_arrival $macro_pin] ff] - [dict get [pin_arrival $buffer_input] ff]}]
    set own_delay_ss [expr {[dict get [pin_arrival $macro_pin] ss] - [dict get [pin_arrival $buffer_input] ss]}]
    set target [expr {[dict get $sources ff] - $lead}]
    # An earlier macro clock takes setup time from its input paths, whose
    # worst slack (either corner) keeps setup_keep ps.
    set inputs {}
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk [[$iterm getMTerm] getName]]} {
        lappend inputs [get_pins [string map {\\ {}} [$macro getName]]/[[$iterm getMTerm] getName]]
      }
    }
    set paths [find_timing_paths -to $inputs -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} { utl::error FLW 85 "no setup path into [$macro getName]" }
    set setup_slack [get_property [lindex $paths 0] slack]
    set room [expr {$setup_slack - $setup_keep}]
    set now_ss [dict get [pin_arrival $macro_pin] ss]
    lassign [pin_xy [$inst findITerm A]] bx by
    set best NULL
    set best_error inf
    foreach entry $candidates {
      lassign $entry net place arrival
      lassign $place x y
      if {abs($x - $bx) + abs($y - $by) > $limit} continue
      if {$now_ss - ([dict get $arrival ss] + $own_delay_ss) > max(0.0, $room)} continue
      set error [expr {abs([dict get $arrival ff] + $own_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq "NULL"} continue
    set before [dict get [pin_arrival $macro_pin] ff]
    if {$best ne [[$inst findITerm A] getNet]} {
      move_clock_pin [$inst findITerm A] $best
      estimate_parasitics -placement
      incr moved
    }
    puts [format "  %-56s registers %6.1f ps, macro %6.1f -> %6.1f ps, target %6.1f ps, setup %6.1f ps, on %s" \
      [$macro getName] [dict get $sources ff] $before [dict get [pin_arrival $macro_pin] ff] $target \
      $setup_slack [$best getName]]
  }
  estimate_parasitics -placement
  utl::info FLW 84 "macro clocks: $moved buffers moved to lead their registers by $lead ps at FF"
}

# A net is gated when a clock gate lies between it and the root
proc clock_gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
    set net [[$source findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return 0
}
