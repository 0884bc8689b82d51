# -----------------------------------------------------------------------------
# utilization_half_core.tcl  Drop the northern half of the rows
# -----------------------------------------------------------------------------

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $middle} { odb::dbRow_destroy $row }
}
write_db $::env(CASE_OUT)
