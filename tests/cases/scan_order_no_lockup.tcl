# -----------------------------------------------------------------------------
# scan_order_no_lockup.tcl  Lockup latch bypassed after the stitch
# -----------------------------------------------------------------------------

source tests/cases/scan_order_setup.tcl
stitch_scan_chains $chains $domain_of
set latch ""
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { set latch $inst }
}
if {$latch eq ""} { error "no lockup latch in $::env(SCAN_DB)" }
set launch [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $launch
  }
}
check_scan_chains $chains $domain_of
