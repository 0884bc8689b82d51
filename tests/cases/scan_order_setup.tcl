# -----------------------------------------------------------------------------
# scan_order_setup.tcl  Scan database and chains for the scan order cases
# -----------------------------------------------------------------------------

source flow/scripts/scan_order.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
lassign [read_scan_chains $::env(SCAN_CHAINS)] chains domain_of
