# -----------------------------------------------------------------------------
# clock_swap_data_cell.tcl  A clock-swap list that names a data cell
# -----------------------------------------------------------------------------

# A flop of the output stage drives no clock net, so the stage must refuse it
# rather than swap a cell on a data path.
set ::env(CLOCK_SWAPS)  tests/cases/clock_swap_data_cell.swaps
set ::env(SWAP_IN_DB)   $::env(DB)
set ::env(SWAP_OUT_DB)  [file join [file dirname $::env(DB)] clock_swap_data_cell.odb]
source flow/scripts/clock_swap.tcl
