# -----------------------------------------------------------------------------
# eco_resized_cell.tcl  One buffer of the placed block made larger
# -----------------------------------------------------------------------------

source flow/scripts/eco_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set before [footprints]
set count [llength [$block getInsts]]

# Same flavour, next drive strength
set resized ""
foreach inst [$block getInsts] {
  if {[regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    set resized $inst
    break
  }
}
if {$resized eq ""} { error "no BUFx2 cell in $::env(DB)" }
if {![$resized swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]]} {
  error "[$resized getName] not swapped to BUFx4_ASAP7_75t_$flavour"
}
puts "[$resized getName] resized to [[$resized getMaster] getName]"

check_footprints $before $count
