# -----------------------------------------------------------------------------
# metal_case_setup.tcl  Small spare island and start snapshot for metal cases
# -----------------------------------------------------------------------------

# Sourced by the metal_* cases, which then make one bad change each
source flow/scripts/metal_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set db    [ord::get_db]
lassign [[$block getCoreArea] ll] core_x core_y

proc case_cell {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Island 90: ties, two NOR2s and an inverter, inputs tied low
set tie_lo [odb::dbNet_create $block spare_90_tie_lo]
set tie_hi [odb::dbNet_create $block spare_90_tie_hi]
[[case_cell spare_90_tielo_0 TIELOx1_ASAP7_75t_L $core_x $core_y] findITerm L] connect $tie_lo
[[case_cell spare_90_tiehi_0 TIEHIx1_ASAP7_75t_L $core_x $core_y] findITerm H] connect $tie_hi
foreach name {spare_90_nor2_0 spare_90_nor2_1} {
  set inst [case_cell $name NOR2x1_ASAP7_75t_L $core_x $core_y]
  foreach pin {A B} { [$inst findITerm $pin] connect $tie_lo }
}
[[case_cell spare_90_inv_0 INVx2_ASAP7_75t_L $core_x $core_y] findITerm A] connect $tie_lo

# Fill beside it
case_cell case_fill FILLERxp5_ASAP7_75t_L $core_x $core_y

# A logic cell with an input, and a net to join
set logic ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set iterm [$inst findITerm A]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set logic $inst
    break
  }
}
if {$logic eq ""} { error "case needs a logic cell with an input A" }
set logic_net [[$logic findITerm A] getNet]

set snapshot $::env(FLOW_DIR)/metal_case_start.txt
metal_write_snapshot $block $snapshot
set start [metal_read_snapshot $snapshot]
metal_check_spares $block
puts "start snapshot of [dict size $start] cells"
