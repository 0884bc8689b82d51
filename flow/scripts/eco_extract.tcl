# -----------------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed block for the ECO stage
# -----------------------------------------------------------------------------

# Run in a session of its own by eco.tcl. Extraction reorders the wires of
# the block it reads (each path then starts at its pin), and a database
# written after it streamed 13 M2 wire ends 6 nm short in the GDS, which the
# sign-off's layout check found on run 015's ECO. This session writes only
# the SPEF, so the ECO's database keeps the wires as detailed routing wrote
# them.

source [file dirname [info script]]/corners.tcl

read_db $::env(ROUTE_DB)
stage_settings
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
