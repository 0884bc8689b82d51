# -----------------------------------------------------------------------------
# scan_order_synchronizer_end.tcl  Synchronizer first stage moved to a chain end
# -----------------------------------------------------------------------------

source tests/cases/scan_order_setup.tcl
set lengths [lmap chain $chains {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]

# A core first stage to the end of a shortest other chain without fab_clk
# registers, so that balance and crossings stay within rules. The stage
# comes from a longest chain where one holds it, else from one that is at
# most a flop longer than the target.
set first ""
set source -1
dict for {stage second} [scan_synchronizers $domain_of] {
  if {[dict get $domain_of $stage] ne "core_clk"} continue
  for {set c 0} {$c < [llength $chains]} {incr c} {
    if {$stage ni [lindex $chains $c]} continue
    if {$source < 0 || [lindex $lengths $c] > [lindex $lengths $source]} {
      set first $stage
      set source $c
    }
  }
}
if {$first eq ""} { error "no core synchronizer first stage in any chain" }
set target -1
for {set c 0} {$c < [llength $chains]} {incr c} {
  set domains [lsort -unique [lmap name [lindex $chains $c] {dict get $domain_of $name}]]
  if {$c == $source || $domains ne "core_clk"} continue
  if {$target < 0 || [lindex $lengths $c] < [lindex $lengths $target]} { set target $c }
}
if {$target < 0} { error "no other chain of core_clk registers alone" }
lset chains $source [lsearch -all -inline -not -exact [lindex $chains $source] $first]
lset chains $target [concat [lindex $chains $target] [list $first]]
check_scan_chains $chains $domain_of
