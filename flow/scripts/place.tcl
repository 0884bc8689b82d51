# -----------------------------------------------------------------------------
# place.tcl  Scan flops, global and detailed placement
# -----------------------------------------------------------------------------

source flow/scripts/libraries.tcl
read_db $out/2_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Scan flops
# =============================================================================
# Every DFFHQN is replaced by the SDFH of its drive and flavour under the same
# name, since odb swaps only masters with the same pins. SDFH has only QN as
# well, so the function is kept and the chains will invert. SE joins scan_en.
# Until the chains are stitched, SI shares the D net, which keeps every
# endpoint timed.
set scan_enable [$block findNet scan_en]
set clock_gates 0
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        incr clock_gates
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} net $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [lindex $nets 0]
    incr swapped
}
global_connect
utl::info FLW 41 "$swapped flops swapped to SDFH, $clock_gates clock gates kept"

read_modes
check_constraints
check_macros

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# =============================================================================
# Port registers of the flit path
# =============================================================================
# The input slots and the output stage stand as columns beside the qm_ and
# mac_ pins, with every flop in the row of its lane's pins, so that each port
# path is a few microns long and the port registers share one short clock
# branch. Lanes 0 to 511 carry data and lanes 512 up the descriptor or header.
# The columns are fixed through global placement, so the placer builds the
# rest around them, and released before legalization. The stations between
# them are left to the placer: with the header stage, middle and east-end
# stations in columns too, every lane at the height of the metadata register
# files had to cross them on M6, and global route did not converge.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set lane_y {}
foreach {port width offset} {qm_flit_data 512 0 qm_flit_desc 64 512} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set box [[lindex [[$block findBTerm "$port\[$bit\]"] getBPins] 0] getBBox]
        dict set lane_y [expr {$offset + $bit}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# Fixed cells by row, to step over taps and end caps
set row_height_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set rows {}
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Packs the flops of one station into a column from start_x, eastward or
# westward, and returns the column's far edge. A flop whose lane has no pin
# takes the nearest lane that has one. After each flop, one placeholder cell
# per name in holds keeps sites free beside it for the delay cells of its
# port path: hold repair at the clock tree and at global route each remove
# their own placeholders before they repair.
proc place_column {flops start_x direction {holds {}}} {
    global lane_y rows blocked row_height_dbu site_dbu core block hold_site_master
    set cursor {}
    set far $start_x
    set index 0
    foreach {inst lane} $flops {
        while {![dict exists $lane_y $lane]} { incr lane -1 }
        set y [dict get $lane_y $lane]
        set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height_dbu) * $row_height_dbu}]
        if {![dict exists $rows $row_y]} {
            utl::error FLW 42 "no row at lane $lane for [$inst getName]"
        }
        set x [expr {[dict exists $cursor $row_y] ? [dict get $cursor $row_y] : $start_x}]
        set cells [list $inst]
        foreach hold $holds {
            set site [odb::dbInst_create $block $hold_site_master hold_site_${hold}_$index]
            lappend cells $site
        }
        incr index
        foreach cell $cells {
            set width [[$cell getMaster] getWidth]
            while 1 {
                set x0 [expr {$direction > 0 ? $x : $x - $width}]
                set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_dbu) * $site_dbu}]
                set x1 [expr {$x0 + $width}]
                set clash 0
                if {[dict exists $blocked $row_y]} {
                    foreach span [dict get $blocked $row_y] {
                        lassign $span b0 b1
                        if {$x0 < $b1 && $b0 < $x1} {
                            set x [expr {$direction > 0 ? $b1 : $b0}]
                            set clash 1
                            break
                        }
                    }
                }
                if {!$clash} break
            }
            $cell setOrient [dict get $rows $row_y]
            $cell setLocation $x0 $row_y
            $cell setPlacementStatus FIRM
            set x [expr {$direction > 0 ? $x1 : $x0}]
            set far [expr {$direction > 0 ? max($far, $x1) : min($far, $x0)}]
        }
        dict set cursor $row_y $x
    }
    return $far
}

# Station flops by name, with the lane of each
proc station_flops {patterns} {
    global block
    set flops {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach {pattern offset} $patterns {
            if {[regexp $pattern $name -> bit]} {
                lappend flops $inst [expr {min($offset + $bit, 575)}]
                break
            }
        }
    }
    return $flops
}

# Each station's clock gate stands beside its column, halfway up its lanes
proc place_gate {name x lane} {
    global block lane_y core row_height_dbu
    # Netlist readers differ in escaping the brackets of generate blocks
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 45 "clock gate $name not found"
    }
    set y [dict get $lane_y $lane]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] \
        [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height_dbu) * $row_height_dbu}]
    $inst setPlacementStatus FIRM
}

set gap [expr {round($station_gap * $dbu)}]
set west_x [expr {[$core xMin] + round($station_inset * $dbu)}]
set east_x [expr {[$core xMax] - round($station_inset * $dbu)}]

set hold_site_master [$db findMaster $hold_site_cell]
set slots [station_flops {{^u_ingress\.g_slot\[\d\]\.u_slot\.q\[(\d+)\]} 0}]
set slots_east [place_column $slots $west_x 1 {cts route}]
set output [station_flops {{^mac_flit_data\[(\d+)\]} 0 {^mac_flit_hdr\[(\d+)\]} 512 {^u_egress\.skid_q\[(\d+)\]} 0}]
set output_west [place_column $output $east_x -1]

foreach {gate x lane} [list \
        u_ingress.g_slot\[0\].u_slot.u_cg_station.u_icg [expr {$slots_east + $gap / 2}] 144 \
        u_ingress.g_slot\[1\].u_slot.u_cg_station.u_icg [expr {$slots_east + $gap / 2}] 432 \
        u_egress.u_out.u_cg_station.u_icg [expr {$output_west - $gap / 2}] 144 \
        u_egress.u_skid.u_cg_station.u_icg [expr {$output_west - $gap / 2}] 432] {
    place_gate $gate $x $lane
}
utl::info FLW 43 [format "port registers placed: %d input slot flops from %.1f to %.1f um, %d output stage flops from %.1f to %.1f um" \
    [expr {[llength $slots] / 2}] [expr {$west_x / double($dbu)}] [expr {$slots_east / double($dbu)}] \
    [expr {[llength $output] / 2}] [expr {$output_west / double($dbu)}] [expr {$east_x / double($dbu)}]]
utl::info FLW 44 "hold sites kept: [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold_site_*]]"

# =============================================================================
# Global placement
# =============================================================================
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $out/3_1_global.odb

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
        && ![string match TAPCELL* [[$inst getMaster] getName]]
        && ![string match hold_site_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# =============================================================================
# Port buffers and electrical repair
# =============================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

repair_design

# =============================================================================
# Detailed placement
# =============================================================================
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

report_design_area
write_db $out/3_place.odb
