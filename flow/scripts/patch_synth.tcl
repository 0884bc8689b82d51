# -----------------------------------------------------------------------------
# patch_synth.tcl  Synthesis of the ECO patch
# -----------------------------------------------------------------------------

# The patch is mapped as the RTL is in synth.tcl, with the same libraries,
# flop choice and ABC script, so that its cells are those a full synthesis
# would have chosen.
yosys -import
source flow/settings.tcl

read_liberty -lib -overwrite {*}$slow_libs
read_slang -D SYNTHESIS --ignore-assertions --top timer_patch $::env(PATCH_RTL)
setattr -unset init
hierarchy -check -top timer_patch

synth -top timer_patch -flatten -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
set flop_lib [lindex [lsearch -all -inline $slow_libs *_SEQ_*] 0]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(PATCH_DIR)/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
    {*}$dont_use_args -constr $::env(PATCH_DIR)/abc.constr -D $synth_period_ps

splitnets -ports
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped
tee -o $::env(PATCH_DIR)/patch_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(PATCH_DIR)/patch.v
write_json $::env(PATCH_DIR)/patch.json
