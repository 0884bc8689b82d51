# -----------------------------------------------------------------------------
# libraries.tcl  Slow-corner Liberty, wire models and threads
# -----------------------------------------------------------------------------

source flow/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

# Both modes at SS, each a scene of its own. The wire models follow the
# scenes, or parasitic estimation fails. A constraint that names nothing
# stops the stage.
set modes {func shift}
proc read_modes {{sdc_dir flow/sdc}} {
    global modes slow_libs macro_libs platform_dir
    foreach mode $modes {
        set sdc $sdc_dir/ers_slice.$mode.sdc
        utl::teeStringBegin
        read_sdc -mode $mode $sdc
        set messages [utl::teeStringEnd]
        set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
        if {[llength $problems]} {
            utl::error FLW 1 "$sdc: [llength $problems] constraint problems, first: [lindex $problems 0]"
        }
    }
    foreach mode $modes {
        define_scene ${mode}_ss -mode $mode -liberty [concat $slow_libs $macro_libs]
    }
    source $platform_dir/setRC.tcl
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        utl::error FLW 2 "check_setup is not clean"
    }
}

proc check_supplies {} {
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $floating]} {
        utl::error FLW 3 "[llength $floating] supply pins unconnected, first: [lindex $floating 0]"
    }
}

# Every macro fixed, inside the core and clear of the others
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            utl::error FLW 4 "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 5 "[$inst getName] lies outside the core"
        }
        foreach other $macros {
            set fence [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$fence xMax] && [$fence xMin] < [$box xMax] &&
                [$box yMin] < [$fence yMax] && [$fence yMin] < [$box yMax]} {
                utl::error FLW 6 "[$inst getName] overlaps [$other getName]"
            }
        }
    }
}
