# -----------------------------------------------------------------------------
# spare_case_setup.tcl  Block, macro box and a good spare for the spare cases
# -----------------------------------------------------------------------------

# Sourced by the spare_* cases, which then build a bad spare each
source flow/scripts/corners.tcl
source flow/scripts/eco_spares.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro $inst
    break
  }
}
if {$macro eq ""} { error "case needs a macro" }
set box [$macro getBBox]
set blocked [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
lassign [[$block getCoreArea] ll] core_x core_y
set tie [odb::dbNet_create $block spare_case_tie]

proc spare {name x y inputs} {
  global block master tie
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$inputs} {
    foreach pin {A B} { [$inst findITerm $pin] connect $tie }
  }
  return $inst
}

# Good spare: inputs tied, supplies joined, clear of the macro
set good [spare spare_case_good $core_x $core_y 1]
global_connect
check_spare_cells [list $good] $blocked
puts "good spare passed"

