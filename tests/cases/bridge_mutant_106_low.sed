# ---------------------------------------------------------------------
# bridge_mutant_106_low.sed  Bridge idle term with '!ack_sync' stuck at 0
# ---------------------------------------------------------------------
# No request is ever raised, so a transfer waits in the settle state until a
# core reset ends it with ERROR. make prove-bridge expects a counterexample.
/assign handshake_idle/s/!ack_sync/1'b0/
