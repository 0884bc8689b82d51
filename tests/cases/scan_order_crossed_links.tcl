# -----------------------------------------------------------------------------
# scan_order_crossed_links.tcl  SI nets of two neighbours in a chain exchanged
# -----------------------------------------------------------------------------

source tests/cases/scan_order_setup.tcl
stitch_scan_chains $chains $domain_of
set first [[$block findInst [lindex $chains 9 300]] findITerm SI]
set second [[$block findInst [lindex $chains 9 301]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
check_scan_chains $chains $domain_of
