# -----------------------------------------------------------------------------
# scan_order_clean.tcl  Scan chains stitched again unchanged, then checked
# -----------------------------------------------------------------------------

source tests/cases/scan_order_setup.tcl
set removed [stitch_scan_chains $chains $domain_of]
check_scan_chains $chains $domain_of

# Written back in the stitch stage's own format
set path $::env(FLOW_DIR)/scan_order_clean.txt
write_scan_chains $chains $domain_of $path
foreach name [list $::env(SCAN_CHAINS) $path] {
  set file [open $name]
  lappend texts [read $file]
  close $file
}
if {[lindex $texts 0] ne [lindex $texts 1]} { error "chains file written back differs from $::env(SCAN_CHAINS)" }
puts "[llength $chains] chains stitched again and checked, $removed buffers removed, chains file written back unchanged"
