# -----------------------------------------------------------------------------
# picture_dump.tcl  Instance and pin boxes of a database, for pictures
# -----------------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[string match *FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        set kind fill
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
