# -----------------------------------------------------------------------------
# abstract.tcl  LEF abstract of the routed block
# -----------------------------------------------------------------------------

source flow/settings.tcl
read_db $::env(FINAL_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $::env(HANDOFF_LEF)

# =============================================================================
# Outline and pins from the tool
# =============================================================================
write_abstract_lef -bloat_occupied_layers $lef.raw
set file [open $lef.raw]
set lines [split [string trimright [read $file] \n] \n]
close $file
file delete $lef.raw

# The tool's obstruction covers each layer over the whole block, pins
# included, so every pin lies under its own block's obstruction and the chip
# finds no way onto it. Its OBS section is replaced below.
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end   [lsearch -exact -start [expr {max($obs_start, 0)}] $lines "  END"]
if {$obs_start < 0 || $obs_end < 0 || [llength [lsearch -all -exact $lines "  OBS"]] != 1} {
    utl::error FLW 900 "write_abstract_lef gave no single OBS section"
}

# =============================================================================
# Pin openings
# =============================================================================
# A pin is cut out of its layer with the spacing that the layer needs beside
# a wide shape (72 nm on M4 to M7, 40 nm on M9), since the chip's wire onto the
# pin must keep that spacing from the obstruction around it.
set openings {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer     [$box getTechLayer]
            set clearance [$layer getSpacing [$die dx] 0]
            dict lappend openings [$layer getName] [list \
                [expr {max([$box xMin] - $clearance, [$die xMin])}] \
                [expr {max([$box yMin] - $clearance, [$die yMin])}] \
                [expr {min([$box xMax] + $clearance, [$die xMax])}] \
                [expr {min([$box yMax] + $clearance, [$die yMax])}]]
        }
    }
}

# =============================================================================
# Obstructions
# =============================================================================
# Rectangles that cover the die less the openings, built in horizontal slabs.
# Neighbouring slabs with the same spans are merged.
proc cover {die openings} {
    set edges [list [$die yMin] [$die yMax]]
    foreach opening $openings {
        lappend edges [lindex $opening 1] [lindex $opening 3]
    }
    set edges [lsort -integer -unique $edges]

    set rects {}
    set spans {}
    set from  [$die yMin]
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set cuts {}
        foreach opening $openings {
            lassign $opening x0 y0 x1 y1
            if {$y0 < $top && $y1 > $bottom} {
                lappend cuts [list $x0 $x1]
            }
        }
        set slab {}
        set x [$die xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $x} {
                lappend slab [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$die xMax]} {
            lappend slab [list $x [$die xMax]]
        }
        if {$slab ne $spans} {
            foreach span $spans {
                lappend rects [list [lindex $span 0] $from [lindex $span 1] $bottom]
            }
            set spans $slab
            set from  $bottom
        }
    }
    foreach span $spans {
        lappend rects [list [lindex $span 0] $from [lindex $span 1] [$die yMax]]
    }
    return $rects
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Every routing layer up to the top supply layer. The pad layer above stays
# open for the chip's bumps.
set top_level [[$tech findLayer [lindex $supply_only_layers end]] getRoutingLevel]
set obs [list "  OBS"]
set summary {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $top_level} {
        continue
    }
    set name  [$layer getName]
    set holes [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]
    set rects [cover $die $holes]
    lappend obs "    LAYER $name ;"
    foreach rect $rects {
        lappend obs "      RECT [join [lmap value $rect {um $value}]] ;"
    }
    lappend summary "$name [llength $holes]/[llength $rects]"
}
lappend obs "  END"

# =============================================================================
# Abstract
# =============================================================================
set file [open $lef w]
puts $file [join [concat [lrange $lines 0 [expr {$obs_start - 1}]] $obs [lrange $lines [expr {$obs_end + 1}] end]] \n]
close $file
utl::info FLW 901 "abstract $lef, openings/rectangles by layer: [join $summary {, }]"
