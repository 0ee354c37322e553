# ============================================================================
# gray_buses.tcl : delay and arrival spread of the Gray pointer buses
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set delay_limit  600.0
set spread_limit 120.0
set bus_count    [expr {[info exists ::env(GRAY_BUSES)] ? $::env(GRAY_BUSES) : 64}]

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------
# Every synchronizer is a sync_cell, whose first stage keeps its name in the
# flat netlist. A sync_cell inside a partition with more than one bit is a
# pointer bus. The lock flags and the register handshake have one bit.
run_figure gray_buses {
    set buses {}
    foreach cell [get_cells -hierarchical *.first_stage*] {
        set name [get_full_name $cell]
        if {[string first / $name] < 0} continue
        if {![regexp {^(.*)\.first_stage} $name -> bus]} continue
        dict lappend buses $bus $cell
    }
    dict for {bus cells} $buses {
        if {[llength $cells] < 2} {
            dict unset buses $bus
        }
    }
    if {[dict size $buses] != $bus_count} {
        error "[dict size $buses] pointer buses found, $bus_count expected"
    }
}

# ----------------------------------------------------------------------------
# Each bit
# ----------------------------------------------------------------------------
# A bit's delay runs from its launching clock pin to the D pin of the first
# stage, along the worst path from a clock other than the capturing one.
# The first stage has a synchronous reset, whose path from its own domain is
# left out this way. Spread compares the bits' arrivals at D, each its launch
# clock arrival plus its delay.
proc bit_timing {cell} {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set data_pin  [get_pins -of_objects $cell -filter "name == D"]
    if {$clock_pin eq "" || $data_pin eq ""} {
        error "[get_full_name $cell] has no CLK or D pin"
    }
    set capture [get_property $clock_pin clocks]
    if {[llength $capture] != 1} {
        error "[get_full_name $cell] is clocked by [llength $capture] clocks"
    }
    set launch {}
    foreach clock [all_clocks] {
        if {[get_name $clock] ne [get_name $capture]} {
            lappend launch $clock
        }
    }
    set path [find_timing_paths -path_delay max -from $launch -to $data_pin -group_path_count 1]
    if {![llength $path]} {
        error "no path from another clock reaches [get_full_name $data_pin]"
    }
    set path   [lindex $path 0]
    set points [get_property $path points]
    set first  [get_property [lindex $points 0] arrival]
    set last   [get_property [lindex $points end] arrival]
    set start  [get_cells -of_objects [get_property $path startpoint]]
    set launch_pin [get_pins -of_objects $start -filter "name == CLK"]
    if {$launch_pin eq ""} {
        error "the path to [get_full_name $data_pin] starts at no register"
    }
    set launch_arrival [late_arrival $launch_pin]

    # A bound set with -ignore_clock_latency times the path from the launch
    # clock pin at zero. Otherwise the path holds the launch clock's
    # insertion, and its first point (the register output) comes later than
    # the clock pin.
    if {$first >= $launch_arrival} {
        set delay [expr {$last - $launch_arrival}]
    } else {
        set delay $last
    }
    list $delay [expr {$launch_arrival + $delay}] [get_full_name $start]
}

set failures {}
set worst_delay  0.0
set worst_spread 0.0

run_figure gray_buses {
    foreach bus [lsort -dictionary [dict keys $buses]] {
        set delays {}
        set arrivals {}
        foreach cell [dict get $buses $bus] {
            lassign [bit_timing $cell] delay arrival start
            lappend delays $delay
            lappend arrivals $arrival
        }
        set delay  [tcl::mathfunc::max {*}$delays]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set label [string map {/ . u_ {}} $bus]
        report_figure gray_delay_$label $delay
        report_figure gray_spread_$label $spread
        set worst_delay  [expr {max($worst_delay, $delay)}]
        set worst_spread [expr {max($worst_spread, $spread)}]
        if {$delay > $delay_limit || $spread > $spread_limit} {
            lappend failures $bus
        }
    }
}

report_figure gray_buses [dict size $buses] buses
report_figure gray_delay_worst $worst_delay
report_figure gray_spread_worst $worst_spread
if {[llength $failures]} {
    puts [format "FAIL gray_buses: %d buses over %.0f ps delay or %.0f ps spread: %s" \
        [llength $failures] $delay_limit $spread_limit $failures]
    exit 1
}
puts [format "PASS gray_buses: every bus within %.0f ps delay and %.0f ps spread" $delay_limit $spread_limit]
