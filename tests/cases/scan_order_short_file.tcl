# -----------------------------------------------------------------------------
# scan_order_short_file.tcl  Chains file with one register line dropped
# -----------------------------------------------------------------------------

source flow/scripts/scan_order.tcl
read_db $::env(SCAN_DB)
set file [open $::env(SCAN_CHAINS)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set path $::env(FLOW_DIR)/scan_order_short_file.txt
set copy [open $path w]
puts $copy [join [lreplace $lines 5 5] \n]
close $copy
reorder_scan_chains $path $::env(FLOW_DIR)/scan_order_short_file.out
