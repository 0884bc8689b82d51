# -----------------------------------------------------------------------------
# clock_swap.tcl  Threshold swaps on named clock cells
# -----------------------------------------------------------------------------

# The swap stage leaves the clock network alone, since a clock cell feeds many
# endpoints. A miss that only the capture clock can mend is answered here, by
# a named list whose every entry gives its reason. A flavour swap keeps the
# cell's footprint, so no wire changes.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_guards.tcl
source $::env(CLOCK_SWAPS)

read_db $::env(SWAP_IN_DB)
stage_settings
set block [ord::get_db_block]
set before [footprints]
set cells_before [llength [$block getInsts]]

# Each named cell must drive a clock net and take the same cell in another
# flavour.
proc clock_swap {name flavour} {
  set block [ord::get_db_block]
  set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  if {$inst eq "NULL"} { utl::error FLW 196 "clock swap: no cell $name" }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base old]} {
    utl::error FLW 197 "clock swap: $name ($master) has no threshold flavour"
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {!$clock} { utl::error FLW 198 "clock swap: $name ($master) drives no clock net" }
  set new [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$new eq "NULL"} { utl::error FLW 197 "clock swap: no flavour $flavour of $base" }
  $inst swapMaster $new
  utl::info FLW 199 "clock swap: $name $master -> [$new getName]"
}

foreach entry $clock_swaps {
  clock_swap {*}$entry
}
check_footprints $before $cells_before
write_db $::env(SWAP_OUT_DB)
