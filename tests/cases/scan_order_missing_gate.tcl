# -----------------------------------------------------------------------------
# scan_order_missing_gate.tcl  A scan_out gate removed before the stitch
# -----------------------------------------------------------------------------

source tests/cases/scan_order_setup.tcl
odb::dbInst_destroy [$block findInst scan_out_gate_5]
stitch_scan_chains $chains $domain_of
