# -----------------------------------------------------------------------------
# patch_reset_tap_missing.tcl  The reset that the patch reads has no buffer tree
# -----------------------------------------------------------------------------

# A register's QN net that drives logic alone offers the reset tap no net
source flow/scripts/patch_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set root NULL
dict for {base inst} [eco_register_index $block] {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set buffers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { incr buffers }
  }
  if {$loads && !$buffers} {
    set root $net
    set register $inst
    break
  }
}
if {$root eq "NULL"} { error "case needs a register whose QN net drives no buffer" }
eco_reset_tap $root [eco_centroid [list $register]]
