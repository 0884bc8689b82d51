# -----------------------------------------------------------------------------
# eco_guards_clean.tcl  ECO guards on an unchanged block and report
# -----------------------------------------------------------------------------

source flow/scripts/eco_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set before [footprints]
set count [llength [$block getInsts]]

# Unchanged block
check_footprints $before $count

# One buffer in another flavour
set swapped ""
foreach inst [$block getInsts] {
  if {[regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    set swapped $inst
    break
  }
}
if {$swapped eq ""} { error "no BUFx2 cell in $::env(DB)" }
set other [expr {$flavour eq "R" ? "L" : "R"}]
if {![$swapped swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$other]]} {
  error "[$swapped getName] not swapped to BUFx2_ASAP7_75t_$other"
}
puts "[$swapped getName] swapped to [[$swapped getMaster] getName]"
check_footprints $before $count

# Well-formed violator report
set file [open tests/cases/eco_slew_violators.txt]
set pins [slew_report_pins [read $file]]
close $file
if {$pins ne {place10504/A input14355/A hold18278/Y _90507_/A1}} {
  error "slew report read as: $pins"
}
puts "slew report: [llength $pins] pins over their limit, [join $pins {, }]"
