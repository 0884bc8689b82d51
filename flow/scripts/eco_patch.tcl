# -----------------------------------------------------------------------------
# eco_patch.tcl  Functional patch on the release 1.1 database
# -----------------------------------------------------------------------------

# The patch netlist (flow/eco/timer_patch.v, mapped by patch_synth.tcl) is
# added to the routed 1.1 block. Its inputs join the QN nets of 1.1
# registers and the nets at the D pins of the registers that change, and its
# outputs take over those D pins, so every 1.1 cell keeps its function and
# the old next state stays one arm of the new one. New cells are left
# unplaced for eco_place.tcl.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/patch_guards.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(BACKEND_DIR)
source $::env(PATCH_CELLS)

# -----------------------------------------------------------------------------
# Patch ports
# -----------------------------------------------------------------------------

# A port named NAME_qn reads the QN net of a 1.1 register, NAME_d the net at
# its D pin, and NAME_next drives that D pin from now on.
set register_of {
  core_rst    core_rst
  acked       acked
  sent        u_ack.sent_q
  valid       u_ack.valid_q
  word_valid  u_ack.word_valid
  word_nack   u_ack.word_nack
  word_seq    u_ack.word_seq
  freeze      u_replay.freeze_q
  reg_req     reg_req
  reg_write   reg_write
  reg_size_ok reg_size_ok
  reg_addr    reg_addr
  reg_wdata   reg_wdata
  nack_event  u_regs.nack_event
  reg_error   reg_error
  reg_rdata   reg_rdata
}

# Places of the start cells, against which every later stage is checked
eco_write_placements $block $::env(START_PLACES)

set registers [eco_register_index $block]
set reference [eco_reference_registers $::env(REFERENCE_NETLIST)]

lassign [eco_port_nets $block $patch_ports $register_of $registers] port_net changed

# -----------------------------------------------------------------------------
# Reset tap
# -----------------------------------------------------------------------------

# The reset reaches the patch from a net of the 1.1 reset tree near the
# registers that change, through a buffer of the patch's own, so that the
# tree net takes one load. On the root register's QN net, the patch's eight
# loads made a 1.1 path of the tree 57.7 ps slower (run 028). The tree is
# made of buffers alone, so each of its nets carries the QN polarity.
set reset_bit [eco_port_bit $patch_ports core_rst_qn]
set centroid [eco_centroid [lmap entry $changed { lindex $entry 1 }]]
set tap_net [eco_reset_tap [dict get $port_net $reset_bit] $centroid]
set tap [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] eco_reset_tap]
set reset_net [odb::dbNet_create $block eco_net_reset]
[$tap findITerm A] connect $tap_net
[$tap findITerm Y] connect $reset_net
dict set port_net $reset_bit $reset_net
utl::info FLW 149 "reset tap on [$tap_net getName], [llength [$tap_net getITerms]] pins"

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Flops become SDFH of the same drive and flavour, as 1.1's flops were at
# placement. The place stage gives them a clock, the scan stage SE and SI.
set added {}
set added_registers {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    set base [eco_register_base $name]
    if {![dict exists $reference $base]} {
      utl::error FLW 141 "patch register $base is not in the reference netlist"
    }
    set name [dict get $reference $base]
    set master SDFHx${drive}_ASAP7_75t_$flavour
    lappend added_registers $base
  }
  set master_ref [$db findMaster $master]
  if {$master_ref eq "NULL"} { utl::error FLW 140 "master $master not in the libraries" }
  set inst [odb::dbInst_create $block $master_ref [eco_escape $name]]
  if {$inst eq "NULL"} { utl::error FLW 140 "instance $name already in the start database" }
  foreach {pin bit} $pins {
    if {$pin eq "CLK"} continue
    if {![dict exists $port_net $bit]} {
      dict set port_net $bit [odb::dbNet_create $block "eco_net_$bit"]
    }
    [$inst findITerm $pin] connect [dict get $port_net $bit]
  }
  lappend added $inst
}
lappend added $tap

eco_check_reference $reference $registers $added_registers

# -----------------------------------------------------------------------------
# Changed registers
# -----------------------------------------------------------------------------

foreach entry $changed {
  lassign $entry register inst net
  set pin [$inst findITerm D]
  $pin disconnect
  $pin connect $net
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $out/7_1_patch.rpt w]
puts $report "patch of [file tail $::env(START_DB)] by [file tail $::env(PATCH_CELLS)]"
puts $report "registers changed [llength $changed]"
foreach entry $changed { puts $report "  changed [lindex $entry 0]" }
puts $report "registers added [llength $added_registers]"
foreach base [lsort -dictionary $added_registers] { puts $report "  added $base" }
set by_master [dict create]
foreach inst $added { dict incr by_master [[$inst getMaster] getName] }
puts $report "cells added [llength $added]"
foreach master [lsort [dict keys $by_master]] { puts $report [format "  %-28s %4d" $master [dict get $by_master $master]] }
puts $report "cells removed 0"
set touched [dict create]
dict for {bit net} $port_net { dict set touched [$net getName] 1 }
dict set touched [$tap_net getName] 1
puts $report "nets touched [dict size $touched]"
foreach name [lsort -dictionary [dict keys $touched]] { puts $report "  net $name" }
close $report
utl::info FLW 142 "patch: [llength $changed] registers changed, [llength $added_registers] added, [llength $added] cells added, [dict size $touched] nets touched"

write_db $::env(PATCH_DB)
