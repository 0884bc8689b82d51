# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/settings.tcl
read_db $::env(DB)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set faults 0

proc fault {message} {
    global faults
    incr faults
    utl::warn FLW 700 $message
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# =============================================================================
# Outline and utilization
# =============================================================================
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {$ratio < 1.8 || $ratio > 2.2} {
    fault [format "core aspect %.2f is not about 2:1" $ratio]
}
if {abs($core_width - 352.026) > 0.001 || abs($core_height - 175.77) > 0.001} {
    fault [format "core %.3f x %.3f um is not the frozen 352.026 x 175.77 um" $core_width $core_height]
}

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
if {$utilization < 0.50 || $utilization > 0.62} {
    fault [format "placed utilization %.3f lies outside 0.50 to 0.62" $utilization]
}

# =============================================================================
# Macros: slots and orientation
# =============================================================================
set buffer_pattern   {u_replay_buffer.g_slice\\?\[(\d)\\?\].g_bank\\?\[(\d)\\?\].u_sram.u_macro$}
set metadata_pattern {u_meta_store.g_bank\\?\[(\d)\\?\].u_rf.u_macro$}
set wall {}
set metadata {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    if {[regexp $buffer_pattern [$inst getName] -> slice bank]} {
        dict set wall [expr {4 * $slice + $bank}] $inst
    } elseif {[regexp $metadata_pattern [$inst getName] -> bank]} {
        dict set metadata $bank $inst
    } else {
        fault "[$inst getName] is no replay-buffer or metadata macro"
    }
}
if {[dict size $wall] != 16 || [dict size $metadata] != 8} {
    fault "found [dict size $wall] replay-buffer and [dict size $metadata] metadata macros"
}

set wall_top [expr {[$core yMin] + round($wall_macro_height * $dbu)}]
set last_x -1
foreach index [lsort -integer [dict keys $wall]] {
    set inst [dict get $wall $index]
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
        fault "[$inst getName] is [$inst getOrient], not $want"
    }
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} {
        fault "[$inst getName] is not flush with the south core edge"
    }
    if {[$box xMin] <= $last_x} {
        fault "[$inst getName] is out of slice order west to east"
    }
    set last_x [$box xMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "[$inst getName] is not fixed"
    }
}

set last_x -1
foreach bank [lsort -integer [dict keys $metadata]] {
    set inst [dict get $metadata $bank]
    set want [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
        fault "[$inst getName] is [$inst getOrient], not $want"
    }
    set box [$inst getBBox]
    if {[$box yMin] != $wall_top + round($meta_lift * $dbu)} {
        fault "[$inst getName] does not stand $meta_lift um above the wall"
    }
    if {[$box xMin] <= $last_x} {
        fault "[$inst getName] is out of bank order west to east"
    }
    set last_x [$box xMin]
}

# =============================================================================
# Keep-outs
# =============================================================================
# No standard cell inside a macro or its row halo
set halo [expr {round($macro_row_halo * $dbu)}]
set keeps [lmap macro $macros {
    set keep [$macro getBBox]
    list [expr {[$keep xMin] - $halo}] [expr {[$keep yMin] - $halo}] \
         [expr {[$keep xMax] + $halo}] [expr {[$keep yMax] + $halo}] [$macro getName]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keep $keeps {
        lassign $keep kx0 ky0 kx1 ky1 name
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            fault "[$inst getName] lies in the keep-out of $name"
            break
        }
    }
}

set mouths 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMin] < $wall_top && [$box yMax] > $wall_top} {
        incr mouths
    }
}
if {$mouths != 8} {
    fault "$mouths soft blockages over the 8 wall channel mouths"
}

# =============================================================================
# Pins: sides, layers and order
# =============================================================================
proc pin_place {bterm} {
    set pin   [lindex [$bterm getBPins] 0]
    set box   [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer]
}

set gate_west [$core xMax]
set gate_east [$core xMin]
foreach index {7 8} {
    if {[dict exists $wall $index]} {
        set box [[dict get $wall $index] getBBox]
        if {$index == 7} { set gate_west [$box xMax] } else { set gate_east [$box xMin] }
    }
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lindex [pin_place $bterm] end] ne "M9"} {
            fault "supply pin $name is not on M9"
        }
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        fault "$name has no pin"
        continue
    }
    lassign [pin_place $bterm] x0 y0 x1 y1 layer
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set place($name) $y
    switch -glob $name {
        qm_*  {set edge west}
        mac_* {set edge east}
        ack_* - core_clk - core_rst_n {set edge north}
        default {set edge south}
    }
    set layers [expr {$edge in {west east} ? $edge_layers_we : $edge_layers_ns}]
    if {$layer ni $layers} {
        fault "$name is on $layer, not on $layers"
    }
    switch $edge {
        west  {set ok [expr {$x0 == [$die xMin] && $y > $wall_top}]}
        east  {set ok [expr {$x1 == [$die xMax] && $y > $wall_top}]}
        north {set ok [expr {$y1 == [$die yMax] && abs($x - [$die xMax] / 2) < [$die dx] / 6}]}
        south {set ok [expr {$y0 == [$die yMin] && $x > $gate_west && $x < $gate_east}]}
    }
    if {!$ok} {
        fault "$name is not on its place of the $edge edge"
    }
}

# West and east: control and header north of the data, data from 511 down
foreach {head data} {qm_flit_desc qm_flit_data mac_flit_hdr mac_flit_data} {
    for {set bit 511} {$bit > 0} {incr bit -1} {
        set upper "$data\[$bit\]"
        set lower "$data\[[expr {$bit - 1}]\]"
        if {$place($upper) <= $place($lower)} {
            fault "$upper is not north of $lower"
        }
    }
    if {$place($head\[0\]) <= $place($data\[511\])} {
        fault "$head is not north of $data"
    }
}

# Flit lanes straight across: each data bit leaves at its entry height
for {set bit 0} {$bit < 512} {incr bit} {
    set entry $place(qm_flit_data\[$bit\])
    set exit  $place(mac_flit_data\[$bit\])
    if {$entry != $exit} {
        fault [format "flit lane %d enters at %.3f um and leaves at %.3f um" $bit [um $entry] [um $exit]]
    }
}

# =============================================================================
# Scan chains
# =============================================================================
# Chains count once scan_in drives a flop's SI, through port buffers if any.
# A plain placement has none.
proc reaches_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        if {$depth < 8 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                    [reaches_scan_input [$output getNet] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set chains 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" &&
        [reaches_scan_input [$bterm getNet] 0]} {
        incr chains
    }
}
set stitched [expr {$chains > 0}]
if {$stitched && $chains != 16} {
    fault "$chains scan chains, not 16"
}
if {!$stitched} {
    utl::info FLW 701 "scan chains not stitched yet, chain count not judged"
}

# =============================================================================
# Routing layers
# =============================================================================
if {[lindex $signal_layers 1] ne "M7" || [lindex $clock_layers 1] ne "M7"} {
    fault "signals reach [lindex $signal_layers 1] and clocks [lindex $clock_layers 1], not M7"
}
if {$supply_only_layers ne {M8 M9}} {
    fault "supply-only layers are $supply_only_layers, not M8 M9"
}

set mesh {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                dict set mesh [[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $mesh $layer]} {
        fault "the grid has no $layer shapes"
    }
}

# =============================================================================
# Bump sites
# =============================================================================
# Every bump of the integration notes lands on an M9 strap of its own net.
# Rows 0 and 2 are VDD, rows 1 and 3 VSS, at y = (2j + 1) x height / 8.
set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set bump_faults 0
set bump_count  0
foreach {row net first} {0 VDD 25.0 1 VSS 50.0 2 VDD 25.0 3 VSS 50.0} {
    set y [expr {(2 * $row + 1) * $die_height / 8.0}]
    for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        incr bump_count
        set landed 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "M9"
                    && [$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu
                    && [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
                    set landed 1
                }
            }
        }
        if {!$landed} {
            incr bump_faults
            fault [format "%s bump at (%.2f, %.2f) um is not on an M9 strap of its net" $net $x $y]
        }
    }
}
utl::info FLW 704 "$bump_count bump sites checked, $bump_faults off their straps"

# =============================================================================
# Verdict
# =============================================================================
utl::info FLW 702 [format "core %.2f x %.2f um, utilization %.3f, %d macros, %d faults" \
    $core_width $core_height $utilization [llength $macros] $faults]
if {$faults} {
    utl::error FLW 703 "floorplan check failed with $faults faults"
}
