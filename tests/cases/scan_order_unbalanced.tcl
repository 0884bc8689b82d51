# -----------------------------------------------------------------------------
# scan_order_unbalanced.tcl  Three registers moved from one chain to the next
# -----------------------------------------------------------------------------

source tests/cases/scan_order_setup.tcl
set moved [lrange [lindex $chains 5] end-2 end]
lset chains 5 [lrange [lindex $chains 5] 0 end-3]
lset chains 6 [concat $moved [lindex $chains 6]]
stitch_scan_chains $chains $domain_of
check_scan_chains $chains $domain_of
