# -----------------------------------------------------------------------------
# flow_floating_supply.tcl  One cell with its VDD pin left open
# -----------------------------------------------------------------------------

source flow/scripts/libraries.tcl
read_db $::env(DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
check_supplies
