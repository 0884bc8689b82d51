# -----------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to the M8 and M9 mesh
# -----------------------------------------------------------------------------

source flow/scripts/libraries.tcl
read_db $out/2_floorplan.odb
read_modes

# The platform gives M8 and M9 no resistance, which stops the grid check.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513

# M7 carries only sparse straps that join the M6 straps to the mesh
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
set die_area [[ord::get_db_block] getDieArea]
set die_height [expr {[$die_area dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m8_pitch [expr {$die_height / $m8_rows_per_pitch}]
set m8_first_vdd [expr {fmod($die_height / 8.0, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {floor(($m8_pitch / 2.0 - $mesh_width) * 1000) / 1000}] \
    -pitch $m8_pitch -offset [expr {$m8_first_vdd - $core_margin}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset [expr {$m9_first_vdd - $core_margin}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays break the deck's cut spacing on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Macro grids
# =============================================================================
# The macros' supply rails run on M4 and meet the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_files -layer M5 -width $m5_width -spacing $m5_spacing -pitch 1.393 -offset 0.5
add_pdn_stripe -grid register_files -layer M7 -width $m7_width -spacing 1.5 -pitch 4.18 -offset 0.8
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

# =============================================================================
# Supply checks
# =============================================================================
check_supplies
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $out/2_pdn_$net.rpt]} {
        utl::error FLW 31 "$net grid has unconnected parts, see $out/2_pdn_$net.rpt"
    }
}

write_db $out/2_pdn.odb
