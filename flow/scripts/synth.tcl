# -----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis to ASAP7 cells at SS
# -----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
set out $::env(FLOW_DIR)

# =============================================================================
# Libraries and RTL
# =============================================================================
read_liberty -lib -overwrite {*}$slow_libs {*}$macro_libs

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach parameter $::env(TOP_PARAMS) {
    lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# yosys-slang leaves init attributes that ASAP7 flops cannot honour
setattr -unset init
hierarchy -check -top $design

# =============================================================================
# Generic synthesis
# =============================================================================
synth -top $design -flatten -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Register names follow their RTL signals, for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# =============================================================================
# Technology mapping
# =============================================================================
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

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

# The speed script with no adder map and the Kogge-Stone carry map was the
# mapping that closed 800 MHz on this kit.
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
    {*}$dont_use_args -constr $out/abc.constr -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# =============================================================================
# Reports and netlist
# =============================================================================
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

proc count_cells {pattern} {
    global design
    set listing [string trim [tee -q -s result.string select -list $design/$pattern]]
    if {$listing eq ""} {
        return 0
    }
    return [llength [split $listing "\n"]]
}

set total    [count_cells t:*]
set buffers  [count_cells t:BUF*]
set ties     [count_cells t:TIE*]
set macros   [expr {[count_cells t:fakeram_256x128] + [count_cells t:fakeregfile_128x64]}]
set flops    [count_cells t:DFF*]
set gates    [count_cells t:ICG*]
set slvt     [count_cells t:*_SL]
set logic    [expr {$total - $buffers - $ties - $macros}]

set summary [open $out/synth_cells.txt w]
puts $summary "parameters   $::env(TOP_PARAMS)"
puts $summary "cells        $total"
puts $summary "logic_cells  $logic"
puts $summary "buffers      $buffers"
puts $summary "ties         $ties"
puts $summary "macros       $macros"
puts $summary "flops        $flops"
puts $summary "clock_gates  $gates"
puts $summary [format "slvt_share   %.3f" [expr {double($slvt) / ($total - $macros)}]]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
