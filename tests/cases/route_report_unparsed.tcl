# -----------------------------------------------------------------------------
# route_report_unparsed.tcl  A router report with a line that the route
# stage cannot read
# -----------------------------------------------------------------------------

# The second violation's source line is not in the router's form; the
# reader must stop on it rather than pass the violation over
source flow/scripts/held_route.tcl
set good [drc_report_sources tests/cases/route_report_good.rpt]
if {$good ne {{_00062_ _43256_} {VSS clknet_0_core_clk_regs}}} { error "good report read as $good" }
puts "good report: [llength $good] violations"
drc_report_sources tests/cases/route_report_unparsed.rpt
