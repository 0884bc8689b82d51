# -----------------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Design and kit
# =============================================================================
set design             ers_slice
set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set lib_dir            $platform_dir/lib/NLDM
set lef_dir            $platform_dir/lef

# The first flavour gives the flops and the clock buffers.
set vt_flavours        {L R SL}
set vt_names           {L LVT R RVT SL SLVT}

set tech_lef           $lef_dir/asap7_tech_1x_201209.lef
set macro_masters      {fakeram_256x128 fakeregfile_128x64}

proc flavour_libs {corner} {
    global lib_dir vt_flavours vt_names
    set files {}
    foreach flavour $vt_flavours {
        set vt [dict get $vt_names $flavour]
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set slow_libs          [flavour_libs SS]
set fast_libs          [flavour_libs FF]
set macro_libs         [lmap master $macro_masters {string cat $lib_dir/$master.lib}]
set cell_lefs          [lmap flavour $vt_flavours {string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef}]
set macro_lefs         [lmap master $macro_masters {string cat $lef_dir/$master.lef}]

# =============================================================================
# Synthesis
# =============================================================================
set synth_period_ps    1250

# Flops without a scan twin stay out, so that every register maps to DFFHQN
# and can be swapped for SDFH after synthesis.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_* DFFLQx4_* DFFLQNx*_* DFFASRHQNx1_*
}

set tie_high           {TIEHIx1_ASAP7_75t_L H}
set tie_low            {TIELOx1_ASAP7_75t_L L}

# =============================================================================
# Floorplan
# =============================================================================
# Frozen outline: core 352.03 x 175.77 um from the synthesis of the frozen RTL
set wall_channel_sites 167
set core_rows          651

# Core margin inside the die. 2.16 um is a whole number of rows (0.27) and of
# M4 tracks (0.048), so macros flush with the core sit on their pin tracks.
set core_margin        2.16
set site_width         0.054
set row_height         0.27

# Replay-buffer wall along the south edge
set wall_macro_width   16.72
set wall_macro_height  84.0
set wall_channel_min   8.0
set wall_gate_width    12.0
set wall_gate_after    1

# Metadata pairs over the wall's back-to-back junctions
set meta_macro_width   8.36
set meta_channel_width 4.0

# The register file's lowest pin lies on its bottom edge in M4. Standing flush
# on the wall, its only access ran within M4 spacing of the SRAM's obstruction
# and the router left 11 markers there, so the pairs stand two rows higher,
# rounded up to the 0.048 um M4 track grid that place_macro snaps to.
set meta_lift          0.576

# Rows this close to a macro are cut
set macro_row_halo     0.54

# Soft blockage over each wall channel mouth, reaching this far into the
# channel and above it
set mouth_depth        10.0
set mouth_rise         4.0

set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25

# Pin layers: horizontal on the west and east edges, vertical on north and south
set edge_layers_we     {M4 M6}
set edge_layers_ns     {M5 M7}

# =============================================================================
# Power grid
# =============================================================================
set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m7_width           0.544
set m7_pitch           14.4
set mesh_width         1.96

# The M9 straps follow the bump columns of the integration notes, VDD at
# x = 25 + 50k and VSS at x = 50 + 50k. Straps of alternating nets every 25/9 um
# put a strap of its own net under every column. The static drop needs them
# this dense and wide, since the bumps feed the block at points.
set m9_width           1.76
set m9_pitch           [expr {50.0 / 9.0}]
set m9_spacing         [expr {floor(($m9_pitch / 2.0 - $m9_width) * 1000) / 1000}]
set m9_first_vdd       [expr {fmod(25.0, $m9_pitch)}]

# The M8 straps follow the bump rows at y = (2j + 1) x P / 8, VDD on rows 0 and
# 2, where P is the die height. Alternating every P / 60, each net has a strap
# under every row of its own, so each bump lands on a crossing of its net.
set m8_rows_per_pitch  30
set bump_pitch         50.0

# =============================================================================
# Placement and routing layers
# =============================================================================
set place_density      0.55

# Port-register columns of the flit path stand this far inside the core edge,
# with their clock gates this far beyond them
set station_inset      0.5
set station_gap        3.0

# Placeholder kept beside each input-slot flop for each hold repair (ten sites)
set hold_site_cell     DECAPx4_ASAP7_75t_L
# A clock sink farther than this from its leaf's driver gets a buffer of
# its own, shared with the other far sinks of that leaf (um, Manhattan)
set cts_leaf_reach       40

# Clock-pin slew that the clock-tree and global-route stages report against,
# at SS: 5 ps below the 60 ps limit at TT, which is never slower than SS
set clock_pin_slew_bound 55

# Longest signal wire that the repair at global route leaves unbuffered (um)
set max_signal_wire      120

# Extra hold margin on the header and middle stations for the repairs at the
# clock tree and global route (hold_margins.tcl). It stood for the late,
# spread branch of the single header gate, and is off since the header and
# stations have a gate per slice group, balanced at the clock tree (run 021).
set station_hold_extra   0

# Clock offsets from the register mean that the clock-tree stage sets at FF
# (ps) for registers fed from a port and for those that drive one, each
# within the port-register skew limit of 62.5 ps at every corner
set port_input_offset    0
set port_output_offset   0
set port_gate_tolerance  8
set port_offset_room     45
set header_offset_room   60
set header_slot_lag      10

# Clock-pin slew at SS, on the placement estimate, that a clock gate may see
# after a move up the tree (ps). Global route read 62 ps as 126 ps on a
# gate that a trial moved onto a long net near the root.
set gate_move_slew       40

# Each macro is clocked this far ahead of the registers that feed it, at FF
# (ps), on a free tree net within reach (um) of its clock buffer
set macro_clock_lead     0
set macro_clock_reach    45
set macro_setup_keep     60

# Hold margin of the repairs, on top of the SDC's uncertainty (ps)
set hold_repair_margin   10

set signal_layers      {M2 M7}
set clock_layers       {M4 M7}
set supply_only_layers {M8 M9}
