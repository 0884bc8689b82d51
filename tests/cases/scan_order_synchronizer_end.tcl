# -----------------------------------------------------------------------------
# scan_order_synchronizer_end.tcl  Synchronizer first stage moved to a chain end
# -----------------------------------------------------------------------------

source tests/cases/scan_order_setup.tcl
set lengths [lmap chain $chains {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]

# A core first stage from a longest chain to the end of a shortest one
# without fab_clk registers, so that balance and crossings stay within rules
set first ""
dict for {stage second} [scan_synchronizers $domain_of] {
  if {[dict get $domain_of $stage] ne "core_clk"} continue
  for {set c 0} {$c < [llength $chains]} {incr c} {
    if {[lindex $lengths $c] == $longest && $stage in [lindex $chains $c]} {
      set first $stage
      set source $c
    }
  }
}
if {$first eq ""} { error "no core synchronizer first stage in a longest chain" }
for {set c 0} {$c < [llength $chains]} {incr c} {
  set domains [lsort -unique [lmap name [lindex $chains $c] {dict get $domain_of $name}]]
  if {$c != $source && [lindex $lengths $c] == $shortest && $domains eq "core_clk"} { set target $c }
}
lset chains $source [lsearch -all -inline -not -exact [lindex $chains $source] $first]
lset chains $target [concat [lindex $chains $target] [list $first]]
check_scan_chains $chains $domain_of
