# ============================================================================
# lane_clocks.tcl : insertion and skew in each lane clock domain
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limit 350.0
set skew_limit      80.0
set lane_domains    [expr {[info exists ::env(LANE_DOMAINS)] ? $::env(LANE_DOMAINS) : 32}]

proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Each lane domain
# ----------------------------------------------------------------------------
# Insertion counts from the lane clock's top pin, so it holds the
# constraints' input driver and the late derate. Skew is the spread of the
# late arrivals over every flip-flop of the domain.
set failures {}
set worst_insertion 0.0
set worst_skew      0.0

run_figure lane_clocks {
    set clocks [lsort -dictionary [lmap clock [get_clocks p*_rx_clk_*] {get_name $clock}]]
    if {[llength $clocks] != $lane_domains} {
        error "[llength $clocks] lane clocks, $lane_domains expected"
    }
    foreach clock $clocks {
        set source [late_arrival [get_ports $clock]]
        set latest  -1e9
        set earliest 1e9
        set count 0
        foreach pin [clock_sinks $clock] {
            if {[drives_clock [get_cells -of_objects $pin]]} continue
            set late [expr {[late_arrival $pin] - $source}]
            set latest   [expr {max($latest, $late)}]
            set earliest [expr {min($earliest, $late)}]
            incr count
        }
        if {!$count} {
            error "$clock reaches no flip-flop"
        }
        set skew [expr {$latest - $earliest}]
        report_figure ${clock}_insertion $latest
        report_figure ${clock}_skew $skew
        set worst_insertion [expr {max($worst_insertion, $latest)}]
        set worst_skew      [expr {max($worst_skew, $skew)}]
        if {$latest > $insertion_limit || $skew > $skew_limit} {
            lappend failures $clock
        }
    }
}

report_figure lane_clock_insertion_worst $worst_insertion
report_figure lane_clock_skew_worst $worst_skew
if {[llength $failures]} {
    puts [format "FAIL lane_clocks: %d domains over %.0f ps insertion or %.0f ps skew: %s" \
        [llength $failures] $insertion_limit $skew_limit $failures]
    exit 1
}
puts [format "PASS lane_clocks: every domain within %.0f ps insertion and %.0f ps skew" $insertion_limit $skew_limit]
