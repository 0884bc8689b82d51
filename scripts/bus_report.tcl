# -----------------------------------------------------------------------------
# bus_report.tcl  Stations, repeaters, layers and slack per bus
# -----------------------------------------------------------------------------

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
    utl::error FLW 800 "database [expr {[info exists ::env(DB)] ? $::env(DB) : {(DB not set)}}] not found"
}

set routed_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$routed_spef ne "" && ![file isfile $routed_spef]} {
    utl::error FLW 801 "parasitics $routed_spef not found"
}

# =============================================================================
# Libraries, constraints and parasitics
# =============================================================================

# A routed database is timed as the back end and the sign-off time it: func
# at SS and FF on its SPEF, with the built tree and the port delays counted
# from the mean arrival at the registers. The SPEF must be read ahead of the
# constraints, which look up that arrival. corners.tcl takes its thread
# count from BACKEND_THREADS.
if {$routed_spef ne ""} {
    if {![info exists ::env(BACKEND_THREADS)]} {
        set ::env(BACKEND_THREADS) $::env(THREADS)
    }
    source flow/scripts/corners.tcl
    read_db $::env(DB)
    if {[info exists ::env(CASE)]} {
        source $::env(CASE)
    }
    read_spef -corner ss $routed_spef
    read_spef -corner ff $routed_spef
    set ::clock_tree_built 1
    read_constraints flow/sdc/ers_slice.func.sdc
    set_propagated_clock [all_clocks]
    set slow_scene ss
    set fast_scene ff
    set parasitics "extracted ($routed_spef), propagated clocks"
} else {
    # A placed database is timed at SS alone. With ideal clocks its hold
    # figures mean little, and the wire models of a second scene crash
    # parasitic estimation.
    source flow/scripts/libraries.tcl
    read_db $::env(DB)
    if {[info exists ::env(CASE)]} {
        source $::env(CASE)
    }
    read_modes
    estimate_parasitics -placement
    set slow_scene func_ss
    set fast_scene ""
    set parasitics "placement estimate, ideal clocks, FF not timed"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Stations
# =============================================================================

# Each station is a set of cells or ports found by a pattern on its name.
# A station with a bit range takes only those bits, so the read registers
# and the east-end station are also seen per slice group.
set stations [dict create \
    qm_pins        {port {^qm_flit_(data|desc)\[}} \
    input_slots    {cell {^u_ingress\.g_slot\[\d\]\.u_slot\.q\[}} \
    header_stage   {cell {^header_(data|meta)\[}} \
    middle_station {cell {^middle_q\[}} \
    output_stage   {cell {^(mac_flit_data|mac_flit_hdr|u_egress\.skid_q)\[}} \
    mac_pins       {port {^mac_flit_(data|hdr)\[}} \
    east_station   {cell {^east_q\[}} \
    meta_macros    {cell {^u_meta_store\.g_bank\[\d\]\.u_rf\.u_macro$}} \
    ack_pins       {port {^ack_(valid$|word\[)}} \
    ack_register   {cell {^u_ack\.(seq_q\[|nack_q\$|valid_q\$)}} \
    ack_result     {cell {^(u_ack\.word_|acked\[|proto_error\$)}}]

# The write register of channel c is named after bank 2c, the first bank it
# feeds.
for {set slice 0} {$slice < 4} {incr slice} {
    foreach channel {0 1} {
        set bank [expr {2 * $channel}]
        dict set stations write_${slice}_$channel \
            [list cell "^u_replay_buffer\\.g_slice\\\[$slice\\\]\\.g_bank\\\[$bank\\\]\\.u_sram\\.wdata\\\["]
    }
    dict set stations sram_$slice \
        [list cell "^u_replay_buffer\\.g_slice\\\[$slice\\\]\\.g_bank\\\[\\d\\\]\\.u_sram\\.u_macro\$"]
    dict set stations read_$slice \
        [list cell {^read_data\[(\d+)\]} [expr {128 * $slice}] [expr {128 * $slice + 127}]]
    dict set stations east_$slice \
        [list cell {^east_q\[(\d+)\]} [expr {128 * $slice}] [expr {128 * $slice + 127}]]
}
dict set stations east_header {cell {^east_q\[(\d+)\]} 512 558}

# The new-flit stations by slice group, for their locations only
for {set slice 0} {$slice < 4} {incr slice} {
    set low  [expr {128 * $slice}]
    set high [expr {$low + 127}]
    dict set stations slots_$slice  [list cell {^u_ingress\.g_slot\[\d\]\.u_slot\.q\[(\d+)\]} $low $high]
    dict set stations header_$slice [list cell {^header_data\[(\d+)\]} $low $high]
    dict set stations middle_$slice [list cell {^middle_q\[(\d+)\]} $low $high]
    dict set stations output_$slice [list cell {^(?:mac_flit_data|u_egress\.skid_q)\[(\d+)\]} $low $high]
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Odb instances or block terminals of every station
set members [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    dict for {station spec} $stations {
        lassign $spec kind pattern low high
        if {$kind ne "cell" || ![regexp $pattern $name -> bit]} continue
        if {$low ne "" && ($bit < $low || $bit > $high)} continue
        dict lappend members $station $inst
    }
}
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    dict for {station spec} $stations {
        lassign $spec kind pattern
        if {$kind eq "port" && [regexp $pattern $name]} {
            dict lappend members $station $bterm
        }
    }
}
dict for {station spec} $stations {
    if {![dict exists $members $station]} {
        utl::error FLW 802 "station $station: nothing in [file tail $::env(DB)] matches [lindex $spec 1]"
    }
}

# STA objects by name, so that odb members map to timing objects. A stage
# ends at the D pins of its flops, because the SI pins of placed scan flops
# are timed as well and their paths are not the bus.
set sta_cells [dict create]
foreach cell [get_cells *] {
    dict set sta_cells [get_full_name $cell] $cell
}
proc timing_objects {station end} {
    global members stations sta_cells
    set objects {}
    foreach member [dict get $members $station] {
        set name [plain_name $member]
        if {[lindex [dict get $stations $station] 0] eq "port"} {
            lappend objects [get_ports $name]
        } elseif {$end && ![[$member getMaster] isBlock]} {
            lappend objects {*}[get_pins -of_objects [dict get $sta_cells $name] -filter "lib_pin_name == D"]
        } else {
            lappend objects [dict get $sta_cells $name]
        }
    }
    return $objects
}

# =============================================================================
# Locations
# =============================================================================

proc centre {member} {
    global dbu
    set box [$member getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set placed [dict create]
set report [list "Station locations (um)" ""]
lappend report [format "%-16s %5s %8s %8s %18s %18s" station count x y "x span" "y span"]
dict for {station list} $members {
    set xs {}
    set ys {}
    foreach member $list {
        lassign [centre $member] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $xs]
    set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
    dict set placed $station [list $x $y]
    lappend report [format "%-16s %5d %8.1f %8.1f %8.1f to %6.1f %8.1f to %6.1f" $station $count $x $y \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# =============================================================================
# Cones between stations
# =============================================================================

proc stops_cone {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

# Nets leaving a station: cell outputs, or the nets of input ports
proc source_nets {station} {
    global members
    set nets {}
    foreach member [dict get $members $station] {
        if {[string match "*dbBTerm" $member]} {
            lappend nets [$member getNet]
            continue
        }
        foreach iterm [$member getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# Nets arriving at a station: flop D pins, macro inputs other than clocks,
# or the nets of output ports
proc sink_nets {station} {
    global members
    set nets {}
    foreach member [dict get $members $station] {
        if {[string match "*dbBTerm" $member]} {
            lappend nets [$member getNet]
            continue
        }
        set macro [[$member getMaster] isBlock]
        foreach iterm [$member getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$macro ? ![regexp -nocase {clk} $pin] : $pin eq "D"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# Combinational cells reached from the nets, forward to the loads or
# backward to the drivers, up to the next register, macro or port
proc cone {nets direction} {
    set seen [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$wanted} continue
            set inst [$iterm getInst]
            if {[dict exists $seen $inst] || [stops_cone $inst]} continue
            dict set seen $inst 1
            foreach next [$inst getITerms] {
                set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
                if {$onward && [$next getNet] ne "NULL"} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return [dict keys $seen]
}

# Wire length by layer of a net list, from the routed wires
proc layer_lengths {nets} {
    global dbu
    set lengths [dict create]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [odb::dbWirePathShape_shape_get $shape]
                if {[$box isVia]} continue
                set layer  [[odb::dbWirePathShape_layer_get $shape] getName]
                set length [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            }
        }
    }
    return $lengths
}

# Pin layers of a port station
proc pin_layers {station} {
    set layers [dict create]
    foreach bterm [dict get $::members $station] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    return [join [lmap {layer count} [lsort -stride 2 $layers] {string cat $layer " " $count}] ", "]
}

# =============================================================================
# Stages
# =============================================================================

set stages {
    new_flit      qm_pins        input_slots
    new_flit      input_slots    header_stage
    new_flit      header_stage   middle_station
    new_flit      middle_station output_stage
    new_flit      output_stage   mac_pins
}
for {set slice 0} {$slice < 4} {incr slice} {
    foreach channel {0 1} {
        lappend stages buffer_write header_stage write_${slice}_$channel
        lappend stages buffer_write write_${slice}_$channel sram_$slice
    }
}
for {set slice 0} {$slice < 4} {incr slice} {
    lappend stages replay_read sram_$slice read_$slice
    lappend stages replay_read read_$slice east_$slice
    lappend stages replay_read east_$slice output_stage
}
lappend stages \
    metadata_read meta_macros  east_header \
    metadata_read east_header  output_stage \
    ack           ack_pins     ack_register \
    ack           ack_register ack_result

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Worst slack and endpoint of the paths between two stations in one scene
proc worst_path {from to scene delay} {
    set paths [find_timing_paths -scenes [get_scenes $scene] -path_delay $delay \
                   -from [timing_objects $from 0] -to [timing_objects $to 1] \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path_end [lindex $paths 0]
    return [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
}

set checks [list \
    setup $slow_scene max \
    setup $fast_scene max \
    hold  $slow_scene min \
    hold  $fast_scene min]
set no_path  {}
set rows     {}
set wire_rows {}
foreach {bus from to} $stages {
    set forward  [cone [source_nets $from] forward]
    set backward [dict create]
    foreach inst [cone [sink_nets $to] backward] {
        dict set backward $inst 1
    }
    set between [lmap inst $forward {expr {[dict exists $backward $inst] ? $inst : [continue]}}]

    set buffers 0
    set inverters 0
    set delays 0
    set logic 0
    foreach inst $between {
        set master [[$inst getMaster] getName]
        switch -regexp -- $master {
            {^BUF}  {incr buffers}
            {^INV}  {incr inverters}
            {^HB}   {incr delays}
            default {incr logic}
        }
    }

    lassign [dict get $placed $from] x1 y1
    lassign [dict get $placed $to] x2 y2
    set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]

    set slacks {}
    set endpoints {}
    foreach {check scene delay} $checks {
        if {$scene eq ""} {
            lappend slacks [format "%8s" -]
            continue
        }
        set worst [worst_path $from $to $scene $delay]
        if {![llength $worst]} {
            lappend slacks [format "%8s" none]
            lappend no_path "$from to $to ($check, $scene)"
            continue
        }
        lappend slacks [format "%8.1f" [lindex $worst 0]]
        if {"$check $scene" in [list "setup $slow_scene" "hold $fast_scene"]} {
            lappend endpoints [lindex $worst 1]
        }
    }
    lappend rows [format "%-13s %-15s %-15s %7.1f %6d %6d %6d %6d %s  %s" $bus $from $to $distance \
        $buffers $inverters $delays $logic [join $slacks " "] [join $endpoints "  "]]

    if {$routed} {
        set nets [source_nets $from]
        foreach inst $between {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        set lengths [layer_lengths $nets]
        set text [join [lmap {layer length} [lsort -stride 2 $lengths] {format "%s %.0f" $layer $length}] ", "]
        lappend wire_rows [format "%-15s %-15s %s" $from $to $text]
    }
}

# =============================================================================
# Report
# =============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
lappend report "" [format "Die %.2f x %.2f um, core %.2f x %.2f um from (%.2f, %.2f)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]

lappend report "" "Stages: func, slack in ps, $parasitics" ""
lappend report [format "%-13s %-15s %-15s %7s %6s %6s %6s %6s %8s %8s %8s %8s  %s" bus from to "um" \
    buffer invert delay logic "setup SS" "setup FF" "hold SS" "hold FF" "worst setup SS, worst hold FF"]
lappend report {*}$rows

lappend report "" "Layers"  ""
if {$routed} {
    lappend report "Routed wire length by layer (um), nets between stations"
    lappend report {*}$wire_rows
} else {
    lappend report "Not routed. Routing layers set by the flow: signal [join $signal_layers -], clock [join $clock_layers -]"
}
foreach station {qm_pins mac_pins ack_pins} {
    lappend report [format "%-15s pins on %s" $station [pin_layers $station]]
}

set text [join $report \n]
puts $text
if {[info exists ::env(OUT)]} {
    file mkdir [file dirname $::env(OUT)]
    set file [open $::env(OUT) w]
    puts $file "database $::env(DB)"
    puts $file $text
    close $file
}

if {[llength $no_path]} {
    utl::error FLW 803 "[llength $no_path] stages without a timed path, first: [lindex $no_path 0]"
}
