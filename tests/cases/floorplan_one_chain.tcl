# -----------------------------------------------------------------------------
# floorplan_one_chain.tcl  A single scan chain in place of sixteen
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_in [[$block findBTerm {scan_in[0]}] getNet]
if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block scan_in_case]
    [$block findBTerm {scan_in[0]}] connect $scan_in
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $scan_in
        break
    }
}
