# -----------------------------------------------------------------------------
# gds.tcl  Stream the final layout through KLayout
# -----------------------------------------------------------------------------

source flow/settings.tcl
set out $::env(BACKEND_DIR)

# Each flavour's cells come from its own library GDS. The SRAM has no GDS in
# the kit and stays an empty cell, as does the register file.
set cell_gds [lmap flavour $vt_flavours {
  string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}]

# LEF paths are handed over whole, since the platform's layer file would look
# for them beside the DEF and drop the vias with only a warning.
exec $::env(PYTHON_EXE) [file dirname [info script]]/def2gds.py \
  --tech $platform_dir/KLayout/asap7.lyt \
  --def $out/6_final.def \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds \
  --allow-empty {fake.*} \
  --top $design \
  --out $::env(FINAL_GDS) >@ stdout 2>@ stderr
