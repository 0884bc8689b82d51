# -----------------------------------------------------------------------------
# patch_guards_clean.tcl  Patch guards on good input
# -----------------------------------------------------------------------------

source flow/scripts/patch_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# Ports on registers that the block holds
set registers [eco_register_index $block]
set ports {
  {{acked_qn[0]} input 4}
  {word_valid_d input 5}
  {word_valid_next output 6}
}
lassign [eco_port_nets $block $ports {acked acked word_valid u_ack.word_valid} $registers] nets changed
if {[dict size $nets] != 3 || [llength $changed] != 1} { error "port nets: $nets, changed: $changed" }

# Every register of the reference netlist
eco_check_reference [eco_reference_registers $::env(SYNTH_NETLIST)] $registers {}

# A reset tap on the core reset's buffer tree, which carries its polarity
set root [[[dict get $registers core_rst] findITerm QN] getNet]
set tap [eco_reset_tap $root [eco_centroid [list [dict get $registers u_ack.word_valid]]]]
if {$tap eq $root} { error "reset tap on the root net" }

# Nothing moved
set places $::env(TMPDIR)/patch_guards_clean.txt
eco_write_placements $block $places
check_start_cells $places

# A placed flop with clock, scan enable and scan input
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set new [odb::dbInst_create $block [$flop getMaster] eco_case_flop]
$new setLocation {*}[$flop getLocation]
$new setPlacementStatus PLACED
foreach pin {CLK SE SI D} {
  [$new findITerm $pin] connect [[$flop findITerm $pin] getNet]
}
check_new_cells {eco_case_flop}
