# ============================================================================
# flat_timing.tcl : setup and hold of the flat hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set session "${flat_mode}_[string tolower $flat_corner]"
set failures 0

proc group_slack {group side} {
    set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} {
        return {}
    }
    set failing [find_timing_paths -path_delay $side -path_group [list $group] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    list [get_property [lindex $worst 0] slack] $tns [llength $failing] [lindex $worst 0]
}

# ----------------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------------
# Path groups are made by the first search, so one is run before they are
# listed. A group is a capture clock, or the set_max_delay bounds.
run_figure flat_timing {
    report_wns -digits 1 > /dev/null
    set groups [lsort [sta::path_group_names]]
    if {![llength $groups]} {
        error "no path group was found"
    }

    set timed 0
    foreach group $groups {
        foreach side {max min} {
            set label [expr {$side eq "max" ? "setup" : "hold"}]
            set result [group_slack $group $side]
            if {![llength $result]} continue
            incr timed
            lassign $result wns tns count worst
            set key [string map {{ } _} $group]
            report_figure "${label}_wns_${session}_$key" $wns
            report_figure "${label}_tns_${session}_$key" $tns
            if {$wns < 0} {
                incr failures
                puts "  worst: [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
                puts "  endpoints failing: $count"
            }
        }
    }
    if {!$timed} {
        error "no path was timed"
    }
}

if {$failures} {
    puts "FAIL flat_timing_$session: $failures groups with negative slack (target: none)"
    exit 1
}
puts "PASS flat_timing_$session: no negative slack in any group"
