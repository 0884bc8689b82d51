# -----------------------------------------------------------------------------
# scan_order_enable.tcl  One scan register's SE taken off scan_en
# -----------------------------------------------------------------------------

source tests/cases/scan_order_setup.tcl
stitch_scan_chains $chains $domain_of
set inst [$block findInst [lindex $chains 7 100]]
set other [$block findInst [lindex $chains 7 200]]
[$inst findITerm SE] disconnect
[$inst findITerm SE] connect [[$other findITerm QN] getNet]
check_scan_chains $chains $domain_of
