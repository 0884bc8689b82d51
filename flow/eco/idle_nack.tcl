# -----------------------------------------------------------------------------
# idle_nack.tcl  Release 1.3 change in spare gates
# -----------------------------------------------------------------------------

# The range result's valid bit (u_ack.word_valid) takes the OR of the 1.1
# range result and the timer's expiry, in the 1.2 patch's OR2 eco_patch_518.
# Release 1.3 gates the range result off for a nack while S = A:
#
#   keep = range & (nack_qn | !idle)
#
# The 1.2 patch computes S = A as two halves, so idle is the NOR of its two
# unequal nets (eco_net_438 over sequence bits 0-3, 7, 9, 11 and 15, and
# eco_net_448 over the other eight).

# Gates: name, spare kind, and the source of each input (a net, the net on
# a start pin, or an earlier gate's output)
set metal_gates {
  idle    nor2   {A  {net eco_net_438}
                  B  {net eco_net_448}}
  busy    inv    {A  {gate idle}}
  keep_n  oai21  {A1 {pin u_ack.nack_q$_DFF_P_/QN}
                  A2 {gate busy}
                  B  {pin eco_patch_518/A}}
  keep    inv    {A  {gate keep_n}}
}

# Start pins that move to a gate's output
set metal_moves {
  eco_patch_518/A  keep
}

# Pairs of start pins that must share a net, so that a different start
# stops the stage instead of taking a wrong net
set metal_expect {
  eco_patch_518/Y  u_ack.word_valid$_SDFF_PP0_/D
  eco_patch_518/B  u_ack.word_timeout$_SDFF_PP0_/D
  eco_net_438      eco_patch_244/A1
  eco_net_448      eco_patch_244/A2
}
