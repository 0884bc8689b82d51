# -----------------------------------------------------------------------------
# patch_missing_register.tcl  A register that the patch reads is missing
# -----------------------------------------------------------------------------

source flow/scripts/patch_guards.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set registers [eco_register_index $block]
odb::dbInst_destroy [dict get $registers u_ack.word_valid]
set registers [eco_register_index $block]

set ports {
  {{acked_qn[0]} input 4}
  {word_valid_d input 5}
  {word_valid_next output 6}
}
eco_port_nets $block $ports {acked acked word_valid u_ack.word_valid} $registers
