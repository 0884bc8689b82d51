# -----------------------------------------------------------------------------
# scan_order_repeated_register.tcl  One register in two chains, one in none
# -----------------------------------------------------------------------------

source tests/cases/scan_order_setup.tcl
lset chains 2 end [lindex $chains 3 0]
check_scan_chains $chains $domain_of
