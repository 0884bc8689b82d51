# -----------------------------------------------------------------------------
# clock_report_port_register_early.tcl  Clock one port register from the
# clock port itself
# -----------------------------------------------------------------------------

# The first port register of core_clk takes its clock straight from the
# core_clk port, ahead of the whole tree, so it lies several hundred ps
# before the mean arrival of the registers.
source flow/scripts/corners.tcl

read_db $::env(CASE_IN)
stage_settings
set ::clock_tree_built 1
read_constraints flow/sdc/ers_slice.func.sdc
estimate_parasitics -placement
source flow/scripts/port_registers.tcl

set block [ord::get_db_block]
set root [$block findNet core_clk]
if {$root eq "NULL"} { error "no core_clk net" }
set moved ""
foreach name [lsort [dict keys [port_registers]]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] eq "core_clk"} continue
      # Only a register of the core_clk tree
      if {![string match "*core_clk*" [$net getName]]} continue
      $iterm disconnect
      $iterm connect $root
      set moved $name
      break
    }
  }
  if {$moved ne ""} break
}
if {$moved eq ""} { error "no port register of core_clk found to move" }
puts "clock pin of $moved moved to the core_clk port"
write_db $::env(CASE_OUT)
