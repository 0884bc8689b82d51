# -----------------------------------------------------------------------------
# metal_change_mismatch.tcl  The 1.3 change applied to another database
# -----------------------------------------------------------------------------

# The placed database of the full flow holds none of the 1.2 patch's cells
# that the change names, so the connect stage must stop before it joins
# anything.
set ::env(START_13_DB)      $::env(DB)
set ::env(METAL_CHANGE)     flow/eco/idle_nack.tcl
set ::env(METAL_DIR)        $::env(FLOW_DIR)
set ::env(METAL_CONNECT_DB) $::env(FLOW_DIR)/metal_change_mismatch.odb
source flow/scripts/metal_connect.tcl
