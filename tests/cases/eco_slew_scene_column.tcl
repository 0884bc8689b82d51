# -----------------------------------------------------------------------------
# eco_slew_scene_column.tcl  ECO slew parser fed an unreadable violator row
# -----------------------------------------------------------------------------

source flow/scripts/eco_guards.tcl

set file [open tests/cases/eco_slew_scene_column.txt]
set text [read $file]
close $file

slew_report_pins $text
