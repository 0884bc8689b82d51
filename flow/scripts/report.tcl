# -----------------------------------------------------------------------------
# report.tcl  Placed timing of both modes at SS
# -----------------------------------------------------------------------------

source flow/scripts/libraries.tcl
read_db $out/3_place.odb
read_modes
check_constraints
estimate_parasitics -placement

# The unit is the first instance name of a pin's hierarchy, which the flat
# netlist keeps in every cell name.
proc unit_of {pin_name} {
    if {[regexp {^([A-Za-z0-9_]+)\.} $pin_name -> unit]} {
        return $unit
    }
    return ers_slice
}

set figures [open $out/3_place_timing.txt w]
foreach mode $modes {
    set scene [get_scenes ${mode}_ss]
    puts $figures [format "%-6s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f" $mode \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]

    set report $out/3_place_$mode.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
    report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 >> $report
    report_check_types -scenes $scene -violators -max_slew -max_capacitance >> $report

    # Worst paths by slack, logic depth, unit, end and start
    set paths [open $out/3_place_${mode}_paths.txt w]
    puts $paths [format "%-8s %-5s %-14s %-56s %s" slack depth unit endpoint startpoint]
    foreach path_end [find_timing_paths -scenes $scene -path_delay max -group_path_count 60 \
                          -endpoint_path_count 1 -sort_by_slack] {
        # Pins run from the endpoint back to the clock source. The data path
        # starts after the last clock pin, which is the launching CLK.
        set pins  [[$path_end path] pins]
        set data  {}
        set start ""
        foreach pin $pins {
            if {[sta::is_clock $pin]} {
                set start [get_full_name $pin]
                break
            }
            lappend data $pin
            set start [get_full_name $pin]
        }
        set depth 0
        foreach pin [lrange $data 0 end-1] {
            if {[$pin is_driver] && ![$pin is_top_level_port]} {
                incr depth
            }
        }
        set end [get_full_name [lindex $pins 0]]
        puts $paths [format "%-8.1f %-5d %-14s %-56s %s" [sta::time_sta_ui [$path_end slack]] $depth \
            [unit_of $end] $end $start]
    }
    close $paths
}
close $figures
