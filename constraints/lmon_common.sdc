# ============================================================================
# lmon_common.sdc : derates, drivers and register queries
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# A tenth of the core clock's period, on every pin of every clock network
# at every corner. The trees are built to it at SS, and the project's
# clock-slew figure reads every clock pin of the routed hierarchy against it.
set_max_transition -clock_path 100 [all_clocks]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with SDC_NO_DRIVERS set, because a view would
# otherwise count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Register queries
# ----------------------------------------------------------------------------
# The layout is read flat, so registers are found by their leaf names and by
# the clock that reaches them. A query that finds nothing stops the read.
proc clocked_registers {clocks pattern} {
    set clocked {}
    foreach cell [all_registers -cells -clock [get_clocks $clocks]] {
        dict set clocked [get_full_name $cell] 1
    }
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $clocked [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register $pattern is clocked by $clocks"
    }
    return $found
}

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -of_objects $cell -filter "name == D"]
    }
    return $pins
}

# First stages of the sync_cell synchronizers
set first_stage {*.first_stage*}

# True once a register or a partition drives a scan output. Until the
# layout stitches the chains, the scan outputs are tied low.
proc chains_stitched {} {
    set register_clocks {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clocks [get_full_name $pin] 1
    }
    foreach pin [get_fanin -to [get_ports scan_out*] -flat -startpoints_only] {
        if {[dict exists $register_clocks [get_full_name $pin]]} {
            return 1
        }
    }
    return 0
}
