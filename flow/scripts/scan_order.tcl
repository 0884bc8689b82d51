# -----------------------------------------------------------------------------
# scan_order.tcl  Scan chains stitched again by clock leaf
# -----------------------------------------------------------------------------

namespace eval scan_order {}

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

proc scan_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# First driver of a net that is no buffer: {port NAME}, {inst INST PIN} or
# {none}. The pattern names the cells passed through.
proc scan_source {net {through {^(BUF|HB)}}} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp $through [[$inst getMaster] getName]]} {
      return [list inst $inst [[$driver getMTerm] getName]]
    }
    set net [[scan_pin $inst input] getNet]
  }
  return {none}
}

# Clock port that a register or latch is clocked from, through the tree's
# buffers and the clock gates
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[scan_pin $source input] getNet]
    } else {
      break
    }
  }
  return ""
}

# Registers whose D a net reaches through buffers and inverters alone
proc scan_register_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend found $load }
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set output [[scan_pin $load output] getNet]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Chains file
# -----------------------------------------------------------------------------

# Returns the chains, each a list of instance names, and each register's
# domain. Names keep the database's escapes, so lines are never read as lists.
proc read_scan_chains {path} {
  if {[catch {open $path} file]} {
    utl::error FLW 110 "scan chains file: $file"
  }
  set chains {}
  set lengths {}
  set domain_of [dict create]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^chain (\d+) length (\d+) crossings \d+$} $line -> index length]} {
      if {$index != [llength $chains]} {
        utl::error FLW 110 "$path line $number: chain $index out of order"
      }
      lappend chains {}
      lappend lengths $length
    } elseif {[llength $chains] > 0 && [regexp {^  (\S+) (\S+)$} $line -> domain name]} {
      if {[dict exists $domain_of $name]} {
        utl::error FLW 110 "$path line $number: $name listed twice"
      }
      set chain [lindex $chains end]
      lappend chain $name
      lset chains end $chain
      dict set domain_of $name $domain
    } else {
      utl::error FLW 110 "$path line $number not read: $line"
    }
  }
  close $file
  foreach chain $chains length $lengths {
    if {[llength $chain] != $length} {
      utl::error FLW 110 "$path: a chain of length $length lists [llength $chain] registers"
    }
  }
  if {[llength $chains] == 0} { utl::error FLW 110 "$path holds no chain" }
  return [list $chains $domain_of]
}

proc write_scan_chains {chains domain_of path} {
  set file [open $path w]
  set index 0
  foreach chain $chains {
    set crossings 0
    set previous ""
    foreach name $chain {
      set domain [dict get $domain_of $name]
      if {$previous ne "" && $domain ne $previous} { incr crossings }
      set previous $domain
    }
    puts $file "chain $index length [llength $chain] crossings $crossings"
    foreach name $chain {
      puts $file "  [dict get $domain_of $name] $name"
    }
    incr index
  }
  close $file
}

# -----------------------------------------------------------------------------
# Synchronizer stages and wire length
# -----------------------------------------------------------------------------

# The rule of the stitch stage: a first stage takes a reset pin or a register
# of the other domain through buffers alone and feeds exactly one register of
# its own domain. Returns first stage -> second stage, by name.
proc scan_synchronizers {domain_of} {
  set block [ord::get_db_block]
  set follower [dict create]
  dict for {name domain} $domain_of {
    set inst [$block findInst $name]
    set source [scan_source [[$inst findITerm D] getNet] {^(BUF|INV|HB|CKINV)}]
    switch [lindex $source 0] {
      port {
        if {[lindex $source 1] ni {core_rst_n fab_rst_n}} continue
      }
      inst {
        set driver [[lindex $source 1] getName]
        if {![dict exists $domain_of $driver]} continue
        if {[dict get $domain_of $driver] eq $domain} continue
      }
      default { continue }
    }
    set same {}
    foreach load [scan_register_loads [[$inst findITerm QN] getNet]] {
      set load_name [$load getName]
      if {[dict exists $domain_of $load_name] && [dict get $domain_of $load_name] eq $domain} {
        lappend same $load_name
      }
    }
    if {[llength $same] == 1} { dict set follower $name [lindex $same 0] }
  }
  return $follower
}

# Manhattan length of the SI wires from flop to flop, in um
proc scan_si_wire {chains} {
  set block [ord::get_db_block]
  set total 0
  foreach chain $chains {
    set previous ""
    foreach name $chain {
      lassign [scan_center [$block findInst $name]] x y
      if {$previous ne ""} {
        lassign $previous px py
        incr total [expr {abs($x - $px) + abs($y - $py)}]
      }
      set previous [list $x $y]
    }
  }
  expr {$total / double([$block getDbUnitsPerMicron])}
}

# -----------------------------------------------------------------------------
# Leaf order
# -----------------------------------------------------------------------------

# Nets of the clock tree from the clock port down to a leaf. The early and
# late clock arrival at each net's driver goes into scan_order::node, in ps,
# as {ss_early ss_late ff_early ff_late}.
proc scan_tree_path {net} {
  upvar #0 ::scan_order::node node
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    set path [linsert $path 0 $name]
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      if {![info exists node($name)]} { set node($name) {0 0 0 0} }
      break
    }
    set source [$driver getInst]
    if {![info exists node($name)]} {
      set pin [get_pins [string map {\\ {}} [$source getName]]/[[$driver getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set times {}
      foreach corner {ss ff} {
        foreach side {min max} {
          set time 0
          dict for {key value} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} { set time [expr {$value * 1e12}] }
          }
          lappend times $time
        }
      }
      set node($name) $times
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[scan_pin $source input] getNet]
    } else {
      break
    }
  }
  return $path
}

# A hop between leaves costs its gap in um, and every ps by which its hold
# check falls short of the allowance at either corner costs
# scan_order::weight um. The check loses the capture clock's late arrival
# less the launch clock's early one, less what the timer credits back at the
# common net of their clock paths. Leaf entries are {xmin ymin xmax ymax}.
proc scan_hop_cost {from to} {
  if {$from eq "" || $to eq ""} { return 0 }
  upvar #0 ::scan_order::cost cost
  if {[info exists cost($from,$to)]} { return $cost($from,$to) }
  upvar #0 ::scan_order::leaf leaf ::scan_order::path path ::scan_order::node node
  lassign $leaf($from) fx0 fy0 fx1 fy1
  lassign $leaf($to) tx0 ty0 tx1 ty1
  set common ""
  foreach a $path($from) b $path($to) {
    if {$a ne $b} break
    set common $a
  }
  lassign $node([lindex $path($from) end]) launch_ss - launch_ff -
  lassign $node([lindex $path($to) end]) - capture_ss - capture_ff
  lassign [expr {$common eq "" ? {0 0 0 0} : $node($common)}] early_ss late_ss early_ff late_ff
  set short_ss [expr {$capture_ss - $launch_ss - ($late_ss - $early_ss) - $::scan_order::allowed_ss}]
  set short_ff [expr {$capture_ff - $launch_ff - ($late_ff - $early_ff) - $::scan_order::allowed_ff}]
  set gap [expr {max(0, $tx0 - $fx1, $fx0 - $tx1) + max(0, $ty0 - $fy1, $fy0 - $ty1)}]
  set cost($from,$to) [expr {$gap + $::scan_order::weight * max(0, $short_ss, $short_ff)}]
}

proc scan_segment_cost {segment} {
  set total 0
  for {set i 1} {$i < [llength $segment]} {incr i} {
    set total [expr {$total + [scan_hop_cost [lindex $segment [expr {$i - 1}]] [lindex $segment $i]]}]
  }
  return $total
}

# Depth first through the tree below a net, taking next whichever leaf or
# branch lies nearest the end of the sequence so far, so that neighbours in
# the sequence share as much of their clock path as the placement allows.
proc scan_tree_walk {net} {
  upvar #0 ::scan_order::children children ::scan_order::leaf_of leaf_of \
    ::scan_order::extent extent ::scan_order::leaf leaf ::scan_order::walk walk
  set items {}
  if {[info exists leaf_of($net)]} { lappend items [list leaf $leaf_of($net)] }
  if {[info exists children($net)]} {
    foreach child $children($net) { lappend items [list tree $child] }
  }
  while {[llength $items] > 0} {
    lassign $::scan_order::position px py
    set pick 0
    set best inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] kind id
      lassign [expr {$kind eq "leaf" ? $leaf($id) : $extent($id)}] x0 y0 x1 y1
      set distance [expr {max(0, $x0 - $px, $px - $x1) + max(0, $y0 - $py, $py - $y1)}]
      if {$distance < $best} {
        set best $distance
        set pick $i
      }
    }
    lassign [lindex $items $pick] kind id
    set items [lreplace $items $pick $pick]
    if {$kind eq "leaf"} {
      lappend walk $id
      lassign $leaf($id) x0 y0 x1 y1
      set ::scan_order::position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    } else {
      scan_tree_walk $id
    }
  }
}

# Moves runs of one or two leaves, either way round, to a better place within
# the window until no move gains.
proc scan_improve_path {sequence window} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set moves 0
    foreach length {1 2} {
      for {set i 0} {$i + $length <= [llength $sequence]} {incr i} {
        set last [expr {$i + $length - 1}]
        set segment [lrange $sequence $i $last]
        set rest [lreplace $sequence $i $last]
        set before [expr {$i > 0 ? [lindex $sequence [expr {$i - 1}]] : ""}]
        set after [lindex $sequence [expr {$last + 1}]]
        set removed [expr {[scan_hop_cost $before [lindex $segment 0]]
                           + [scan_hop_cost [lindex $segment end] $after]
                           - [scan_hop_cost $before $after] + [scan_segment_cost $segment]}]
        set best_gain 1e-3
        set best ""
        set low [expr {max(0, $i - $window)}]
        set high [expr {min([llength $rest], $i + $window)}]
        for {set j $low} {$j <= $high} {incr j} {
          if {$j == $i} continue
          set p [expr {$j > 0 ? [lindex $rest [expr {$j - 1}]] : ""}]
          set q [lindex $rest $j]
          foreach candidate [list $segment [lreverse $segment]] {
            set added [expr {[scan_hop_cost $p [lindex $candidate 0]]
                             + [scan_hop_cost [lindex $candidate end] $q]
                             - [scan_hop_cost $p $q] + [scan_segment_cost $candidate]}]
            if {$removed - $added > $best_gain} {
              set best_gain [expr {$removed - $added}]
              set best [list $j $candidate]
            }
          }
        }
        if {$best ne ""} {
          lassign $best j candidate
          set sequence [linsert $rest $j {*}$candidate]
          incr moves
        }
      }
    }
    if {$moves == 0} break
  }
  return $sequence
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# For each chain, the nets from its scan_in port through the buffers that
# feed nothing else, and its scan_out gate
proc scan_port_ends {count} {
  set block [ord::get_db_block]
  set ends {}
  for {set c 0} {$c < $count} {incr c} {
    set port [$block findBTerm "scan_in\[$c\]"]
    set gate [$block findInst scan_out_gate_$c]
    if {$port eq "NULL" || $gate eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 117 "chain $c: scan_in\[$c\] or scan_out_gate_$c missing"
    }
    set net [$port getNet]
    set path [list $net]
    while 1 {
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      if {[llength $loads] != 1} break
      set load [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} break
      set net [[scan_pin $load output] getNet]
      if {$net eq "NULL"} break
      lappend path $net
    }
    lappend ends [list $path $gate]
  }
  return $ends
}

# The place on a chain's port path nearest a register: the net and the
# Manhattan distance from its driver
proc scan_nearest_head {path inst} {
  lassign [scan_center $inst] fx fy
  set choice [lindex $path 0]
  set best inf
  foreach net [lrange $path 1 end] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [scan_center [$driver getInst]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $best} {
      set best $distance
      set choice $net
    }
  }
  list $choice $best
}

# Connects the chains in order, each from scan_in[N] to scan_out_gate_N, with a
# lockup latch where a chain changes domain. The old SI wiring, its lockup
# latches and the buffers that only fed SI go first. A chain's port path
# keeps its buffers up to the one nearest the chain's first register.
proc stitch_scan_chains {chains domain_of} {
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  if {$latch_master eq "NULL"} { utl::error FLW 117 "lockup latch master DLLx1_ASAP7_75t_R missing" }
  set ends [scan_port_ends [llength $chains]]
  foreach chain $chains {
    foreach name $chain {
      if {[$block findInst $name] eq "NULL"} { utl::error FLW 117 "scan register $name missing" }
    }
  }

  # Old SI wiring
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} break
      dict set candidates [$source getName] 1
      set net [[scan_pin $source input] getNet]
    }
    $scan_input disconnect
  }
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set link [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$link ne "NULL" && [llength [$link getITerms]] == 0} { odb::dbNet_destroy $link }
    }
  }

  # Chains
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    lassign [lindex $ends $c] path gate
    set previous_net [lindex [scan_nearest_head $path [$block findInst [lindex $chain 0]]] 0]
    set previous_inst ""
    set previous_domain ""
    foreach name $chain {
      set inst [$block findInst $name]
      set domain [dict get $domain_of $name]
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        # Lockup latch on the launching register's own leaf
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$c"]
        set link [odb::dbNet_create $block "scan_lockup_link_$c"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $link
        $latch setLocation {*}[scan_center $inst]
        $latch setPlacementStatus PLACED
        set previous_net $link
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_link_$name"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_inst $inst
      set previous_domain $domain
    }
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $previous_net
  }

  # Buffers left without a load, from the loads up
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name flag} $candidates {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} {
        dict unset candidates $name
        continue
      }
      set output [[scan_pin $buffer output] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
      set input [[scan_pin $buffer input] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
      dict unset candidates $name
      incr removed
      set changed 1
    }
  }
  return $removed
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Checks the chain list, then traces every chain back from its scan_out port
# through the netlist and compares it with the list.
proc check_scan_chains {chains domain_of} {
  set block [ord::get_db_block]

  # Count and balance
  set lengths [lmap chain $chains {llength $chain}]
  if {[llength $chains] != 16} {
    utl::error FLW 111 "[llength $chains] scan chains, 16 wanted"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 2} {
    utl::error FLW 111 "scan chain lengths differ by $spread registers: $lengths"
  }

  # Every register once
  set seen [dict create]
  set index 0
  foreach chain $chains {
    foreach name $chain {
      if {[dict exists $seen $name]} {
        utl::error FLW 112 "$name is in chain [dict get $seen $name] and chain $index"
      }
      if {![dict exists $domain_of $name]} {
        utl::error FLW 112 "chain $index holds $name, which was in no chain before"
      }
      dict set seen $name $index
    }
    incr index
  }
  if {[dict size $seen] != [dict size $domain_of]} {
    utl::error FLW 112 "chains hold [dict size $seen] of [dict size $domain_of] scan registers"
  }

  # Crossings and synchronizers
  set follower [scan_synchronizers $domain_of]
  set index 0
  foreach chain $chains {
    set crossings 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set name [lindex $chain $i]
      set previous [lindex $chain [expr {$i - 1}]]
      if {[dict get $domain_of $name] ne [dict get $domain_of $previous]} { incr crossings }
    }
    if {$crossings > 1} {
      utl::error FLW 113 "chain $index changes clock domain $crossings times"
    }
    for {set i 0} {$i < [llength $chain]} {incr i} {
      set name [lindex $chain $i]
      if {![dict exists $follower $name]} continue
      if {$i == [llength $chain] - 1} {
        utl::error FLW 114 "chain $index ends on synchronizer first stage $name"
      }
      if {[lindex $chain [expr {$i + 1}]] ne [dict get $follower $name]} {
        utl::error FLW 114 "chain $index: synchronizer first stage $name is not followed by [dict get $follower $name]"
      }
    }
    incr index
  }

  # Netlist, from each scan_out port back to its scan_in port
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set port [$block findBTerm "scan_out\[$c\]"]
    if {$port eq "NULL"} { utl::error FLW 115 "scan_out\[$c\] missing" }
    set source [scan_source [$port getNet]]
    set gate [lindex $source 1]
    if {[lindex $source 0] ne "inst" || [$gate getName] ne "scan_out_gate_$c"} {
      utl::error FLW 115 "scan_out\[$c\] is not driven by scan_out_gate_$c through buffers"
    }
    if {[scan_source [[$gate findITerm B] getNet]] ne {port scan_en}} {
      utl::error FLW 115 "scan_out_gate_$c is not enabled by scan_en"
    }
    set traced {}
    set latched 0
    set source [scan_source [[$gate findITerm A] getNet]]
    while 1 {
      if {[lindex $source 0] eq "port"} {
        if {[lindex $source 1] ne "scan_in\[$c\]"} {
          utl::error FLW 115 "chain $c starts at port [lindex $source 1], not scan_in\[$c\]"
        }
        break
      }
      if {[lindex $source 0] ne "inst"} {
        utl::error FLW 116 "chain $c: an undriven SI net after [llength $traced] registers from the end"
      }
      lassign $source kind inst pin
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "QN"} {
        if {[llength $traced] > 0 && !$latched} {
          set later [lindex $traced 0]
          if {[dict get $domain_of [$inst getName]] ne [dict get $domain_of $later]} {
            utl::error FLW 113 "chain $c: [$inst getName] reaches $later of the other domain without a lockup latch"
          }
        }
        set latched 0
        set traced [linsert $traced 0 [$inst getName]]
        if {[llength $traced] > [llength [lindex $chains $c]]} {
          utl::error FLW 116 "chain $c: the netlist holds more registers than the chain list"
        }
        if {[scan_source [[$inst findITerm SE] getNet]] ne {port scan_en}} {
          utl::error FLW 115 "[$inst getName]: SE is not driven by scan_en"
        }
        set source [scan_source [[$inst findITerm SI] getNet]]
      } elseif {[string match DLLx1* $master] && $pin eq "Q"} {
        set source [scan_source [[$inst findITerm D] getNet]]
        set launch [lindex $source 1]
        if {[lindex $source 0] ne "inst" || ![string match SDFH* [[$launch getMaster] getName]]} {
          utl::error FLW 116 "chain $c: lockup latch [$inst getName] is not fed by a scan register"
        }
        set launch_domain [dict get $domain_of [$launch getName]]
        if {$launch_domain eq [dict get $domain_of [lindex $traced 0]]} {
          utl::error FLW 113 "chain $c: lockup latch [$inst getName] within one domain"
        }
        if {[scan_clock_port $inst] ne $launch_domain} {
          utl::error FLW 113 "chain $c: lockup latch [$inst getName] is clocked by [scan_clock_port $inst], not $launch_domain"
        }
        set latched 1
      } else {
        utl::error FLW 116 "chain $c: SI driven by $master [$inst getName]/$pin"
      }
    }
    if {$traced ne [lindex $chains $c]} {
      set i 0
      while {[lindex $traced $i] eq [lindex $chains $c $i]} { incr i }
      utl::error FLW 116 "chain $c: register $i is [lindex $traced $i] in the netlist and [lindex $chains $c $i] in the list"
    }
  }
}

# -----------------------------------------------------------------------------
# Restitch
# -----------------------------------------------------------------------------

# Orders the chains of chains_in by clock leaf on the built tree, stitches
# them and writes them to chains_out. The session must have the tree, the
# functional constraints with propagated clocks and placement parasitics.
proc reorder_scan_chains {chains_in chains_out} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [read_scan_chains $chains_in] old_chains domain_of
  set chain_count [llength $old_chains]

  # Registers against the file
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $domain_of [$inst getName]]} {
      utl::error FLW 110 "scan register [$inst getName] is in no chain of $chains_in"
    }
    incr registers
  }
  if {$registers != [dict size $domain_of]} {
    utl::error FLW 110 "$chains_in lists [dict size $domain_of] registers, the block has $registers"
  }
  set wire_before [scan_si_wire $old_chains]

  # Units keep a synchronizer's stages together
  set follower [scan_synchronizers $domain_of]
  set second_stages [dict values $follower]
  set units {}
  dict for {name domain} $domain_of {
    if {$name in $second_stages} continue
    set unit [list $name]
    set probe $name
    while {[dict exists $follower $probe]} {
      set probe [dict get $follower $probe]
      lappend unit $probe
    }
    lappend units $unit
  }

  # Leaves: the registers on one clock net, by the net of each unit's first
  # stage
  foreach name {leaf cost path node children leaf_of extent} {
    array unset ::scan_order::$name
  }
  # The path iterators read arrivals only once timing is up to date
  sta::worst_slack_cmd max
  set units_of [dict create]
  foreach unit $units {
    set inst [$block findInst [lindex $unit 0]]
    dict lappend units_of [[[$inst findITerm CLK] getNet] getName] $unit
  }
  set leaf_id [dict create]
  set leaf_domain [dict create]
  set index 0
  dict for {net members} $units_of {
    set xs {}
    set ys {}
    foreach unit $members {
      foreach name $unit {
        lassign [scan_center [$block findInst $name]] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
      }
    }
    set ::scan_order::leaf($index) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set ::scan_order::leaf_of($net) $index
    set ::scan_order::path($index) [scan_tree_path [$block findNet $net]]
    dict set leaf_id $index $net
    dict set leaf_domain $index [dict get $domain_of [lindex $members 0 0]]
    incr index
  }
  set leaf_count $index

  # Tree above the leaves, with the extent of each branch
  set roots [dict create]
  for {set i 0} {$i < $leaf_count} {incr i} {
    set path $::scan_order::path($i)
    dict set roots [lindex $path 0] [dict get $leaf_domain $i]
    lassign $::scan_order::leaf($i) x0 y0 x1 y1
    for {set depth 0} {$depth < [llength $path]} {incr depth} {
      set net [lindex $path $depth]
      if {[info exists ::scan_order::extent($net)]} {
        lassign $::scan_order::extent($net) ex0 ey0 ex1 ey1
        set ::scan_order::extent($net) [list [expr {min($x0, $ex0)}] [expr {min($y0, $ey0)}] \
          [expr {max($x1, $ex1)}] [expr {max($y1, $ey1)}]]
      } else {
        set ::scan_order::extent($net) [list $x0 $y0 $x1 $y1]
        if {$depth > 0} { lappend ::scan_order::children([lindex $path [expr {$depth - 1}]]) $net }
      }
    }
  }

  # On the tree of the 1.0 layout an SI hop's hold slack was at least 14 ps
  # at FF and 38 ps at SS less the clock loss above, leaf to leaf as within
  # one leaf. The allowances keep the hold repair's margin and 2 ps more. A
  # ps short costs as much as 40 um of SI wire.
  set margin [expr {[info exists ::hold_repair_margin] ? $::hold_repair_margin : 10}]
  set ::scan_order::allowed_ss [expr {38 - $margin - 2}]
  set ::scan_order::allowed_ff [expr {14 - $margin - 2}]
  set ::scan_order::weight 40

  # Leaf sequence, the smaller domain first so that the one crossing falls
  # inside a single chain
  set domain_size [dict create]
  dict for {name domain} $domain_of { dict incr domain_size $domain }
  set domains [lsort -command {apply {{a b} {
      upvar 1 domain_size size
      expr {[dict get $size $a] - [dict get $size $b]}
    }}} [dict keys $domain_size]]
  set sequence {}
  set ::scan_order::position {0 0}
  foreach domain $domains {
    set ::scan_order::walk {}
    dict for {root root_domain} $roots {
      if {$root_domain eq $domain} { scan_tree_walk $root }
    }
    lappend sequence {*}[scan_improve_path $::scan_order::walk 20]
  }

  # Register order within each leaf: nearest first from where the last leaf
  # ended, with the unit nearest the next leaf kept for the end. Large leaves
  # (before the tree) go by serpentine instead.
  set order {}
  set position ""
  for {set s 0} {$s < [llength $sequence]} {incr s} {
    set members [dict get $units_of [dict get $leaf_id [lindex $sequence $s]]]
    set ends {}
    foreach unit $members {
      lappend ends [list $unit {*}[scan_center [$block findInst [lindex $unit 0]]] \
        {*}[scan_center [$block findInst [lindex $unit end]]]]
    }
    if {[llength $ends] > 64} {
      set keyed {}
      foreach entry $ends {
        lassign $entry unit x y
        set band [expr {$y / (10 * $dbu)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
      }
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
      }
      set position [lrange [lindex $ends end] 3 4]
      continue
    }
    set exit ""
    if {$s + 1 < [llength $sequence] && [llength $ends] > 1} {
      lassign $::scan_order::leaf([lindex $sequence [expr {$s + 1}]]) x0 y0 x1 y1
      set nx [expr {($x0 + $x1) / 2 * $dbu}]
      set ny [expr {($y0 + $y1) / 2 * $dbu}]
      set best inf
      foreach entry $ends {
        lassign $entry unit sx sy ex ey
        set distance [expr {abs($ex - $nx) + abs($ey - $ny)}]
        if {$distance < $best} {
          set best $distance
          set exit $entry
        }
      }
      set ends [lsearch -all -inline -not -exact $ends $exit]
    }
    while {[llength $ends] > 0} {
      set pick 0
      if {$position ne ""} {
        lassign $position px py
        set best inf
        for {set i 0} {$i < [llength $ends]} {incr i} {
          lassign [lindex $ends $i] unit sx sy
          set distance [expr {abs($sx - $px) + abs($sy - $py)}]
          if {$distance < $best} {
            set best $distance
            set pick $i
          }
        }
      }
      set entry [lindex $ends $pick]
      set ends [lreplace $ends $pick $pick]
      lappend order [lindex $entry 0]
      set position [lrange $entry 3 4]
    }
    if {$exit ne ""} {
      lappend order [lindex $exit 0]
      set position [lrange $exit 3 4]
    }
  }

  # Balanced chains, cut between units
  set total [dict size $domain_of]
  set chains {}
  set current {}
  set placed 0
  foreach unit $order {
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

  # Chains to ports, nearest ends first: a chain's first register to the
  # nearest point of a port path, its last to the port's scan_out gate
  set ends [scan_port_ends $chain_count]
  set pairs {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [$block findInst [lindex $chains $k 0]]
    lassign [scan_center [$block findInst [lindex $chains $k end]]] lx ly
    for {set c 0} {$c < $chain_count} {incr c} {
      lassign [lindex $ends $c] path gate
      lassign [scan_center $gate] gx gy
      set head [lindex [scan_nearest_head $path $first] 1]
      lappend pairs [list [expr {$head + abs($gx - $lx) + abs($gy - $ly)}] $k $c]
    }
  }
  set port_of [dict create]
  set taken [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance k c
    if {[dict exists $port_of $k] || [dict exists $taken $c]} continue
    dict set port_of $k $c
    dict set taken $c $k
  }
  set chains [lmap c [lsort -integer [dict keys $taken]] {lindex $chains [dict get $taken $c]}]

  set removed [stitch_scan_chains $chains $domain_of]

  # Long SI wires and the new ends of the port paths are repaired with the
  # scan ports live, as in shift mode. The functional SDC's case analysis on
  # them is lifted for this and set again after.
  set cells_before [llength [$block getInsts]]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_in*]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_in*]
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  detailed_placement
  estimate_parasitics -placement

  check_scan_chains $chains $domain_of
  write_scan_chains $chains $domain_of $chains_out

  # Summary
  set lengths [lmap chain $chains {llength $chain}]
  set crossings 0
  foreach chain $chains {
    for {set i 1} {$i < [llength $chain]} {incr i} {
      if {[dict get $domain_of [lindex $chain $i]] ne [dict get $domain_of [lindex $chain [expr {$i - 1}]]]} {
        incr crossings
      }
    }
  }
  foreach list [list $old_chains $chains] {
    set hops 0
    foreach chain $list {
      set previous ""
      foreach name $chain {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        if {$previous ne "" && $net ne $previous} { incr hops }
        set previous $net
      }
    }
    lappend hops_between $hops
  }
  utl::info FLW 118 [format "scan chains reordered: %d chains of %d to %d registers, %d clock leaves, %d lockup latches" \
    [llength $chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $leaf_count $crossings]
  utl::info FLW 119 [format "scan SI wire %.0f um before, %.0f um after; hops between leaves %d before, %d after; buffers %d removed, %d added; %.1f s" \
    $wire_before [scan_si_wire $chains] {*}$hops_between $removed $added [expr {([clock milliseconds] - $start) / 1000.0}]]
}
