# -----------------------------------------------------------------------------
# eco_scan.tcl  Clock, scan enable and chains for the new flops
# -----------------------------------------------------------------------------

# A new flop takes the scan enable net of the nearest start flop, and a place
# in the chain of the nearest start flop that keeps the 16 chains within two
# flops of each other.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/patch_guards.tcl
source [file dirname [info script]]/scan_order.tcl

read_db $::env(ECO_PLACE_DB)
stage_settings
set block [ord::get_db_block]
set out $::env(BACKEND_DIR)
set start [eco_read_placements $::env(START_PLACES)]

set new_flops {}
set start_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $start [$inst getName]]} {
    lappend start_flops [list $inst {*}[scan_center $inst]]
  } else {
    lappend new_flops $inst
  }
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

foreach inst $new_flops {
  lassign [scan_center $inst] x y
  set best inf
  foreach entry $start_flops {
    lassign $entry other ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set neighbour $other
    }
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

lassign [read_scan_chains $::env(START_CHAINS)] chains domain_of
set follower [scan_synchronizers $domain_of]
set followers [dict values $follower]
set total [expr {[dict size $domain_of] + [llength $new_flops]}]
set longest [expr {($total + [llength $chains] - 1) / [llength $chains]}]
set shortest [expr {$longest - 2}]

# A new flop goes in ahead of a start flop of its domain that is neither a
# synchronizer's second stage nor behind a lockup latch.
proc insertion_points {chain domain_of followers} {
  set points {}
  set previous ""
  foreach name $chain {
    if {[dict get $domain_of $name] eq "core_clk" && $name ni $followers &&
        ($previous eq "" || [dict get $domain_of $previous] eq "core_clk")} {
      lappend points $name
    }
    set previous $name
  }
  return $points
}

set point_places {}
for {set c 0} {$c < [llength $chains]} {incr c} {
  foreach name [insertion_points [lindex $chains $c] $domain_of $followers] {
    lappend point_places [list $c $name {*}[scan_center [$block findInst $name]]]
  }
}

# Cheapest pairs first, with each chain first brought up to the shortest
# length allowed and none taken past the longest
set pairs {}
foreach inst $new_flops {
  lassign [scan_center $inst] x y
  set best [dict create]
  foreach entry $point_places {
    lassign $entry c name px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![dict exists $best $c] || $distance < [lindex [dict get $best $c] 0]} {
      dict set best $c [list $distance $name]
    }
  }
  dict for {c entry} $best {
    lappend pairs [list [lindex $entry 0] [$inst getName] $c [lindex $entry 1]]
  }
}
set pairs [lsort -integer -index 0 $pairs]
set lengths [lmap chain $chains {llength $chain}]
set placed [dict create]
foreach phase {short long} {
  foreach pair $pairs {
    lassign $pair distance name c before
    if {[dict exists $placed $name]} continue
    set length [lindex $lengths $c]
    if {$phase eq "short" && $length >= $shortest} continue
    if {$length >= $longest} continue
    dict set placed $name [list $c $before $distance]
    lset lengths $c [expr {$length + 1}]
  }
}
if {[dict size $placed] != [llength $new_flops]} {
  utl::error FLW 146 "[expr {[llength $new_flops] - [dict size $placed]}] new flops found no chain"
}

# Stitch: the new flop takes the SI net of the flop it goes ahead of, and
# that flop's SI takes the new flop's QN.
set wire 0
dict for {name entry} $placed {
  lassign $entry c before distance
  set inst [$block findInst $name]
  set next [$block findInst $before]
  set scan_input [$next findITerm SI]
  set net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_link_$name"]
    [$inst findITerm QN] connect $output
  }
  $scan_input connect $output
  set chain [lindex $chains $c]
  lset chains $c [linsert $chain [lsearch -exact $chain $before] $name]
  dict set domain_of $name core_clk
  set wire [expr {$wire + $distance}]
}
utl::info FLW 156 [format "%d new flops stitched, %.1f um of scan wire to their neighbours, lengths %s" \
  [dict size $placed] [expr {$wire / double([$block getDbUnitsPerMicron])}] $lengths]

check_scan_chains $chains $domain_of
write_scan_chains $chains $domain_of $::env(ECO_CHAINS)
check_start_cells $::env(START_PLACES)
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match spare_* [$inst getName]] &&
      [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells [$inst getName]
  }
}
check_new_cells $new_cells

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_SCAN_NETLIST)
write_db $::env(ECO_SCAN_DB)
