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
# Global placement
# =============================================================================
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $out/3_1_global.odb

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
