# -----------------------------------------------------------------------------
# hold_margins.tcl  Extra hold margin where the estimate runs ahead of routing
# -----------------------------------------------------------------------------

# The header stage takes the input slots' data one cycle later, and its clock
# branch spreads over the west half of the block while the slots' stands in
# their column. Each closer view of its wires made that branch later: in
# run 013 the stage's hold read +7.3 ps after repair on the global-route
# estimate and -22.7 ps at FF in sign-off, on the extracted wires. The middle
# station, which the placer spreads from x 57 to 337 um, has the same kind of
# branch, and its stage from the header read -6.1 ps at FF after the
# global-route repair of run 014's trial. The clock pins of both stations get
# this much more hold uncertainty for the repairs (on top of the SDC's),
# which the next read of the SDC takes off again.
proc add_hold_margins {extra} {
  if {$extra == 0} return
  set pins [get_pins -quiet {header_data*/CLK header_meta*/CLK middle_q*/CLK}]
  if {[llength $pins] == 0} {
    utl::error FLW 71 "no header or middle station clock pins for the hold margin"
  }
  set_clock_uncertainty -hold [expr {10 + $extra}] $pins
  utl::info FLW 72 "hold uncertainty [expr {10 + $extra}] ps on [llength $pins] header and middle station clock pins"
}
