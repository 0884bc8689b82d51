# -----------------------------------------------------------------------------
# patch_guards.tcl  Lookups and guards of the functional ECO
# -----------------------------------------------------------------------------

# Register name without escapes and without the flop-type suffix that
# synthesis appends, e.g. u_ack.word_seq[3]
proc eco_register_base {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} base
  return $base
}

proc eco_escape {name} {
  string map {[ \\[ ] \\]} $name
}

# Registers of the block by base name
proc eco_register_index {block} {
  set index [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    dict set index [eco_register_base [$inst getName]] $inst
  }
  return $index
}

# Registers of a mapped netlist, base name to full name. Only registers named
# after an RTL signal (escaped names) are taken: the few that synthesis
# numbers (_92482_) change their numbers from one synthesis to the next.
proc eco_reference_registers {path} {
  if {[catch {open $path} file]} { utl::error FLW 141 "reference netlist: $file" }
  set text [read $file]
  close $file
  set names [dict create]
  foreach {match name} [regexp -all -inline {\m(?:DFFHQN|SDFH)x\d_ASAP7_75t_\w+\s+\\(\S+)} $text] {
    dict set names [eco_register_base $name] $name
  }
  if {[dict size $names] == 0} { utl::error FLW 141 "reference netlist $path holds no register" }
  return $names
}

# The net of each patch port bit: a port NAME_qn reads the QN net of the
# 1.1 register that register_of gives for NAME, NAME_d the net at its D pin,
# and NAME_next gets a new net, which will drive that D pin. Returns the
# nets by bit and the list of changed registers with their new nets.
proc eco_port_nets {block patch_ports register_of registers} {
  set port_net [dict create]
  set changed {}
  foreach port $patch_ports {
    lassign $port name direction bit
    if {$name eq "core_clk"} continue
    if {![regexp {^(\w+)_(qn|d|next)(\[\d+\])?$} $name -> signal kind index]} {
      utl::error FLW 140 "patch port $name has no rule"
    }
    if {![dict exists $register_of $signal]} {
      utl::error FLW 140 "patch port $name names no 1.1 register"
    }
    set register [dict get $register_of $signal]$index
    if {![dict exists $registers $register]} {
      utl::error FLW 140 "register $register of patch port $name is not in the start database"
    }
    set inst [dict get $registers $register]
    switch $kind {
      qn {
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { utl::error FLW 140 "$register has no QN net" }
      }
      d {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} { utl::error FLW 140 "$register has no D net" }
      }
      next {
        set net [odb::dbNet_create $block "eco_next_[string map {[ _ ] {}} $register]"]
        lappend changed [list $register $inst $net]
      }
    }
    dict set port_net $bit $net
  }
  return [list $port_net $changed]
}

# Every register of the reference netlist is in the start database or among
# the patch's registers
proc eco_check_reference {reference registers added} {
  set missing {}
  dict for {base name} $reference {
    if {![dict exists $registers $base] && $base ni $added} { lappend missing $base }
  }
  if {[llength $missing]} {
    utl::error FLW 141 "[llength $missing] registers of the reference netlist are in neither the start database nor the patch, first [lindex $missing 0]"
  }
  utl::info FLW 148 "[dict size $reference] registers of the reference netlist found"
}

# Place and orientation of every cell that is not fill, one per line
proc eco_write_placements {block path} {
  set file [open $path w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    puts $file [list [$inst getName] [$inst getLocation] [$inst getOrient]]
  }
  close $file
}

proc eco_read_placements {path} {
  if {[catch {open $path} file]} { utl::error FLW 143 "start placements: $file" }
  set places [dict create]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} { utl::error FLW 143 "$path: line not read: $line" }
    dict set places [lindex $line 0] [lrange $line 1 2]
  }
  close $file
  if {[dict size $places] == 0} { utl::error FLW 143 "$path lists no cell" }
  return $places
}

# Start cells that moved or went
proc check_start_cells {path} {
  set before [eco_read_placements $path]
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name removed"
    } elseif {[list [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved "$name moved from $place to [list [$inst getLocation] [$inst getOrient]]"
    }
  }
  if {[llength $moved]} {
    utl::error FLW 143 "[llength $moved] start cells moved or removed, first: [lindex $moved 0]"
  }
  utl::info FLW 144 "every one of [dict size $before] start cells keeps its place"
}

# Every new cell placed and, once the scan stage has run, every new flop
# clocked and stitched
proc check_new_cells {names {flops 1}} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 145 "new cell $name is missing" }
    if {![$inst isPlaced]} { utl::error FLW 145 "new cell $name is not placed" }
    if {!$flops || ![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pin {CLK SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        utl::error FLW 146 "new flop $name has no net on $pin"
      }
    }
  }
  if {$flops} {
    utl::info FLW 147 "[llength $names] new cells placed, their flops clocked and stitched"
  } else {
    utl::info FLW 147 "[llength $names] new cells placed"
  }
}

# Bit of a patch port by name
proc eco_port_bit {patch_ports name} {
  foreach port $patch_ports {
    lassign $port port_name direction bit
    if {$port_name eq $name} { return $bit }
  }
  utl::error FLW 149 "patch has no port $name"
}

# Mean location of placed instances
proc eco_centroid {insts} {
  if {![llength $insts]} { utl::error FLW 149 "no instances to place a centroid on" }
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# The net of a buffer tree below root whose driver stands nearest the point,
# among nets with at most 16 loads, so that one more load changes little.
# Every cell of the tree must be a buffer, or the polarity is not the root's.
proc eco_reset_tap {root point} {
  lassign $point px py
  set best NULL
  set best_distance 0
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set next [$out getNet]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
    if {$net eq $root || $loads > 16} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { utl::error FLW 149 "no net of [$root getName]'s buffer tree takes a reset tap" }
  return $best
}
