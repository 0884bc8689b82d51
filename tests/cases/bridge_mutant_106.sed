# ---------------------------------------------------------------------
# bridge_mutant_106.sed  Bridge idle term with '!ack_sync' stuck at 1
# ---------------------------------------------------------------------
# Mutant 106 of the mutants check. make prove-bridge expects a proof.
/assign handshake_idle/s/!ack_sync/1'b1/
