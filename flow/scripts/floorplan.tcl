# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro wall, pins, rows and taps
# -----------------------------------------------------------------------------

source flow/scripts/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design
read_modes

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Macros by master and instance name
# =============================================================================
# Bracket and separator escapes differ between netlist readers, so the
# index patterns allow either form.
set buffer_pattern   {u_replay_buffer.g_slice\\?\[(\d)\\?\].g_bank\\?\[(\d)\\?\].u_sram.u_macro$}
set metadata_pattern {u_meta_store.g_bank\\?\[(\d)\\?\].u_rf.u_macro$}

set wall {}
set metadata {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp $buffer_pattern $name -> slice bank]} {
        dict set wall $slice $bank $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp $metadata_pattern $name -> bank]} {
        dict set metadata $bank $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 10 "macro $name ($master) matches no floorplan slot"
    }
}
if {[dict size $wall] != 4 || [llength [concat {*}[dict values $wall]]] != 32 || [dict size $metadata] != 8} {
    utl::error FLW 11 "expected 16 replay-buffer and 8 metadata macros by name"
}

# =============================================================================
# Frozen outline
# =============================================================================
# The channel and the core height were derived once from the synthesis of the
# frozen RTL and are now fixed, so later netlists keep the outline.
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set channel     [expr {$wall_channel_sites * $site_width}]
set macro_step  [snap $wall_macro_width $site_width]
set core_width  [expr {16 * $macro_step + 8 * $channel + [snap $wall_gate_width $site_width]}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area  [expr {$cell_area + $area}]
    }
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

utl::info FLW 20 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# =============================================================================
# Replay-buffer wall
# =============================================================================
# Banks 0 and 1 face each other across the first channel of a slice group and
# banks 2 and 3 across the second. The macro pins lie on the west edge, so the
# first macro of each pair is mirrored.
set x $core_margin
set y $core_margin
for {set slice 0} {$slice < 4} {incr slice} {
    for {set bank 0} {$bank < 4} {incr bank} {
        set orient [expr {$bank % 2 ? "R0" : "MY"}]
        set inst [dict get $wall $slice $bank]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set x [expr {$x + $macro_step}]
        if {$bank % 2 == 0} {
            lappend wall_channels [list $x [expr {$x + $channel}]]
            set x [expr {$x + $channel}]
        } else {
            lappend wall_junctions $x
        }
    }
    if {$slice == $wall_gate_after} {
        set gate_west $x
        set x [expr {$x + [snap $wall_gate_width $site_width]}]
        set gate_east $x
    }
}

# =============================================================================
# Metadata store
# =============================================================================
# Four facing pairs stand just above the wall, each centred on a junction where two
# replay macros stand back to back, so every wall channel opens into the band.
# Three junctions lie west of the gate; the fourth pair takes the first one
# east of it.
set meta_y [expr {$core_margin + $wall_macro_height + $meta_lift}]
set meta_half [expr {$meta_macro_width + $meta_channel_width / 2.0}]
set meta_junctions [list {*}[lrange $wall_junctions 0 2] [lindex $wall_junctions 4]]
for {set pair 0} {$pair < 4} {incr pair} {
    set west [snap [expr {[lindex $meta_junctions $pair] - $meta_half}] $site_width]
    set east [expr {$west + 2 * $meta_half - $meta_macro_width}]
    set inst [dict get $metadata [expr {2 * $pair}]]
    place_macro -macro_name [$inst getName] -location [list $west $meta_y] -orientation MY
    set inst [dict get $metadata [expr {2 * $pair + 1}]]
    place_macro -macro_name [$inst getName] -location [list $east $meta_y] -orientation R0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

check_macros

# =============================================================================
# Rows, taps and keep-outs
# =============================================================================
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Logic kept out of each channel mouth leaves its wires a clear way in.
set wall_top [expr {$core_margin + $wall_macro_height}]
foreach span $wall_channels {
    create_blockage -soft -region [list [lindex $span 0] [expr {$wall_top - $mouth_depth}] \
        [lindex $span 1] [expr {$wall_top + $mouth_rise}]]
}

# =============================================================================
# Pins
# =============================================================================
utl::suppress_message PPL 70

proc track {layer position} {
    set offsets {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
    set pitches {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
    set offset [dict get $offsets $layer]
    set pitch  [dict get $pitches $layer]
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Walk the names in order along one edge, alternating the two layers
proc place_edge {names edge start step layers} {
    global die_width die_height
    set sizes {M4 {0.1 0.024} M5 {0.024 0.1} M6 {0.1 0.032} M7 {0.032 0.1}}
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [track $layer [expr {$start + $index * $step}]]
        switch $edge {
            west  {set location [list 0 $along]}
            east  {set location [list $die_width $along]}
            south {set location [list $along 0]}
            north {set location [list $along $die_height]}
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [dict get $sizes $layer] -force_to_die_boundary
        incr index
    }
}

proc bits {port high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$port\[$bit\]"
    }
    return $names
}

# West and east edges: queue manager and MAC over the band, north to south
set queues [expr {[llength [get_ports qm_hoq_count*]] / 2}]
set west_pins [concat [bits qm_hoq_count [expr {2 * $queues - 1}] 0] qm_deq_valid [bits qm_deq_queue 4 0] \
    qm_flit_valid qm_flit_ready [bits qm_flit_desc 63 0] [bits qm_flit_data 511 0]]
set east_pins [concat mac_flit_valid mac_flit_ready [bits mac_flit_hdr 63 0] [bits mac_flit_data 511 0]]

set band_top    [expr {$core_margin + $core_height - 1.0}]
set band_bottom [expr {$wall_top + $core_margin}]
# Both edges share the west edge's pitch and end at the foot of the band, so
# every lane of the flit bus leaves at the height at which it entered.
# Pins are walked from the foot, so that a lane's position is the same sum
# on both edges and snaps to the same track.
set step [expr {($band_top - $band_bottom) / ([llength $west_pins] - 1)}]
foreach {edge names} [list west $west_pins east $east_pins] {
    set layers [expr {[llength $names] % 2 ? $edge_layers_we : [lreverse $edge_layers_we]}]
    place_edge [lreverse $names] $edge $band_bottom $step $layers
}

# North edge: ack pins west of the clock and reset, at the middle
set north_pins [concat [bits ack_word 31 0] ack_valid core_rst_n core_clk]
set step 0.192
set start [expr {$die_width / 2.0 - ([llength $north_pins] - 2) * $step}]
place_edge $north_pins north $start $step [lreverse $edge_layers_ns]

# South gate between slice groups 1 and 2
set south_pins [concat [bits ahb_haddr 11 0] [bits ahb_htrans 1 0] ahb_hsel ahb_hwrite ahb_hready \
    [bits ahb_hsize 2 0] [bits ahb_hwdata 31 0] ahb_hreadyout ahb_hresp [bits ahb_hrdata 31 0] \
    fab_rst_n fab_clk scan_en [bits scan_in 15 0] [bits scan_out 15 0]]
set step [expr {($gate_east - $gate_west - 1.0) / ([llength $south_pins] - 1)}]
place_edge $south_pins south [expr {$gate_west + 0.5}] $step $edge_layers_ns

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    utl::error FLW 14 "pins without a place: [lrange $unplaced 0 9]"
}

# =============================================================================
# Checkpoint
# =============================================================================
report_design_area
write_db $out/2_floorplan.odb
