# -----------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of one mode for chip integration
# -----------------------------------------------------------------------------

source flow/scripts/corners.tcl

set mode $::env(HANDOFF_MODE)
set dir  $::env(HANDOFF_DIR)
set sdc  flow/sdc/ers_slice.$mode.sdc

read_db $::env(FINAL_DB)
read_spef -corner ss $dir/ers_slice_ss.spef
read_spef -corner ff $dir/ers_slice_ff.spef

# =============================================================================
# Flow constraints of the mode
# =============================================================================
# The flow's SDC looks up the register nearest the mean clock arrival at both
# corners, on the built tree, and counts the port delays from it.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $dir/ers_slice.$mode.raw.sdc

# Mean arrival of each clock and the offset of its reference register
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    lassign [split $key ,] clock label
    lassign [::clock_arrival::measure $clock] name pins means
    set offset [tcl::mathfunc::max {*}[lmap corner {ss ff} {
        expr {abs([dict get $pins $pin $corner] - [dict get $means $corner])}
    }]]
    dict set references $clock [format "%-9s %7.1f %7.1f   %s, %.2f ps off" $clock \
        [expr {[dict get $means ss] * 1e12}] [expr {[dict get $means ff] * 1e12}] $label [expr {$offset * 1e12}]]
    utl::info FLW 911 [dict get $references $clock]
}

set file [open $dir/ers_slice.$mode.raw.sdc]
set lines [split [read $file] \n]
close $file
file delete $dir/ers_slice.$mode.raw.sdc

# Each macro library is loaded once per corner, so write_sdc gives its
# derates twice. The copies are dropped.
set kept {}
set text ""
foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $kept $line]} {
            continue
        }
        dict set kept $line 1
    }
    append text $line \n
}
set text [string trimright $text \n]\n

# =============================================================================
# Header: what the file holds
# =============================================================================
# Object queries are reduced to bare names for the summary
proc plain {command} {
    while {[regsub -all {\[(?:get_\w+|list) ([^\[\]]*)\]} $command {\1} reduced]} {
        set command $reduced
    }
    return [string map {\{ {} \} {}} $command]
}

set clocks      {}
set uncertainty {}
set delays      {}
set exceptions  {}
set cases       {}
set derates     {}
set drivers     {}
set loads       {}
foreach command [split [regsub -all {\\\n\s*} $text { }] \n] {
    set command [regsub -all {\s+} [string trim $command] { }]
    switch -glob -- $command {
        "create_clock *" {
            regexp -- {-name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]} $command -> clock period port
            dict set clocks $clock [format "%-9s %6.0f ps at port %s, propagated" $clock $period $port]
        }
        "set_clock_uncertainty *" {
            regexp -- {-(setup|hold) ([\d.]+) (\S+)$} $command -> side value clock
            dict lappend uncertainty $clock [format "%s %.0f" $side $value]
        }
        "set_input_delay *" - "set_output_delay *" {
            regexp {^set_(\w+)_delay ([\d.]+) } $command -> direction value
            regexp {\-clock \[get_clocks \{(\S+)\}\]} $command -> clock
            regexp {\[get_ports \{(([a-z]+_)\S*)\}\]$} $command -> port prefix
            set pin "(clock edge)"
            regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $command -> pin
            set key [list $direction ${prefix}* $clock $pin]
            set sides [expr {[regexp { -(min|max) } $command -> side] ? $side : {min max}}]
            foreach side $sides {
                dict set delays $key $side [format %.0f $value]
            }
            dict set delays $key ports $port 1
        }
        "set_max_delay *" - "set_min_delay *" - "set_false_path *" - "set_multicycle_path *" -
        "set_clock_groups *" - "set_disable_timing *" {
            lappend exceptions [plain $command]
        }
        "set_case_analysis *" {
            regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $command -> value port
            dict lappend cases [regsub {\[\d+\]$} $port {}] $value
        }
        "set_timing_derate *" {
            lappend derates [plain [string range $command 18 end]]
        }
        "set_driving_cell *" {
            regexp {\-lib_cell (\S+)} $command -> cell
            dict incr drivers $cell
        }
        "set_load *" {
            regexp {\-pin_load ([\d.]+)} $command -> value
            dict incr loads [format %.0f $value]
        }
    }
}

set description [dict get {func "Functional mode" shift "Scan shift mode"} $mode]
set rule   "# [string repeat - 77]"
set header [list $rule "# ers_slice.$mode.sdc  $description constraints of the routed block" $rule \
    "# Written by write_sdc from $sdc on the routed database," \
    "# in ps and fF. Port delays count from the register that stands nearest the" \
    "# mean clock arrival at SS and FF, named by -reference_pin. A flat chip run" \
    "# keeps that pin under the block's instance path." "#" "# Clocks"]
dict for {clock line} $clocks {
    lappend header "#   $line, uncertainty [join [dict get $uncertainty $clock] {, }]"
}

lappend header "#" "# Mean clock arrival in ps at SS and FF, and the reference register"
dict for {clock line} $references {
    lappend header "#   $line"
}

lappend header "#" "# Port delays: ports, max and min in ps, clock and reference register"
dict for {key values} $delays {
    lassign $key direction group clock pin
    set ports [dict keys [dict get $values ports]]
    if {[llength $ports] == 1} {
        set group [lindex $ports 0]
    }
    lappend header [format "#   %-6s %-14s %4d %5s %2s  %-8s %s" $direction $group \
        [llength $ports] [dict get $values max] [dict get $values min] $clock $pin]
}

lappend header "#" "# Exceptions"
foreach exception $exceptions {
    lappend header "#   $exception"
}

if {[dict size $cases]} {
    lappend header "#" "# Case analysis"
    dict for {port values} $cases {
        set bits [expr {[llength $values] > 1 ? ", all [llength $values] bits" : ""}]
        lappend header "#   $port held at [join [lsort -unique $values] { or }]$bits"
    }
}

lappend header "#" "# Derates"
foreach derate $derates {
    lappend header "#   $derate"
}

lappend header "#" "# Drive and load"
dict for {cell count} $drivers {
    lappend header "#   $cell drives $count inputs"
}
dict for {value count} $loads {
    lappend header "#   $value fF on $count outputs"
}

set file [open $dir/ers_slice.$mode.sdc w]
puts $file [join $header \n]
puts -nonewline $file $text
close $file
utl::info FLW 910 "$mode: [dict size $clocks] clocks, [dict size $delays] port groups, [llength $exceptions] exceptions"
