# -----------------------------------------------------------------------------
# ers_slice.func.sdc  Functional constraints with a port that does not exist
# -----------------------------------------------------------------------------

source flow/sdc/ers_slice.func.sdc
# The MAC has no credit port, so this names nothing.
set_input_delay -clock core_clk -max 560 [get_ports mac_credit]
