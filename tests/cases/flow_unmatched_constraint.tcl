# -----------------------------------------------------------------------------
# flow_unmatched_constraint.tcl  Placed design read with a constraint on no port
# -----------------------------------------------------------------------------

source flow/scripts/libraries.tcl
read_db $::env(DB)
read_modes tests/cases/flow_unmatched
