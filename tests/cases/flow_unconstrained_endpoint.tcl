# -----------------------------------------------------------------------------
# flow_unconstrained_endpoint.tcl  An output port without an output delay
# -----------------------------------------------------------------------------

source flow/scripts/libraries.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set port [odb::dbBTerm_create [$block findNet {mac_flit_valid}] mac_flit_spare]
$port setIoType OUTPUT
read_modes
check_constraints
