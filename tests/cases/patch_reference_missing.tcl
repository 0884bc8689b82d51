# -----------------------------------------------------------------------------
# patch_reference_missing.tcl  A register of the new RTL in no netlist
# -----------------------------------------------------------------------------

# The block holds the new RTL, so one of its replay timer registers stands
# for a register that neither the start database nor the patch provides.
source flow/scripts/patch_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set registers [eco_register_index $block]
set reference [eco_reference_registers $::env(SYNTH_NETLIST)]
dict unset registers {u_replay_timer.count_q[3]}
eco_check_reference $reference $registers {}
