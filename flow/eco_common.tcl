# ============================================================================
# eco_common.tcl : timing tables and scan chains of the ECO stages
# ============================================================================

# Worst slack and failing endpoints of each side, and limit violations
proc mode_figures {mode} {
    set_mode $mode
    set scenes [mode_scenes $mode]
    set figures {}
    foreach side {max min} {
        set worst [find_timing_paths -scenes $scenes -path_delay $side -sort_by_slack]
        set failing [find_timing_paths -scenes $scenes -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        lappend figures [get_property [lindex $worst 0] slack] [llength $failing]
    }
    lappend figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
    set_mode func
    return $figures
}

proc report_timing_table {label} {
    global report
    set misses 0
    foreach mode {func shift} {
        lassign [mode_figures $mode] setup setup_failing hold hold_failing slew capacitance
        puts $report [format "%-10s %-6s %8.1f %8d %8.1f %8d %6d %6d" $label $mode $setup $setup_failing \
            $hold $hold_failing $slew $capacitance]
        incr misses [expr {$setup_failing + $hold_failing + $slew + $capacitance}]
    }
    flush $report
    return $misses
}

# Endpoints that miss, with their start points
proc report_failing {label} {
    global report
    foreach mode {func shift} {
        set_mode $mode
        foreach side {max min} {
            foreach path [find_timing_paths -scenes [mode_scenes $mode] -path_delay $side -group_path_count 100 \
                              -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
                puts $report [format "  %-8s %-6s %-4s %8.1f  %s -> %s" $label $mode $side [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    set_mode func
}

# Released cells, by the places in the dict before, are held in place.
proc hold_released {status} {
    global block before
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

proc released_moves {} {
    global block before
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getOrigin] ne [dict get $before $name]} {
            lappend moved $name
        }
    }
    return $moved
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan chains as they are
# ----------------------------------------------------------------------------
# The register or port ahead of each scan input, through repeaters.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list register [$inst getName]]
        }
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Members of every chain, first to last, and the domain of each chain.
proc trace_chains {} {
    global block scan_chains
    set successor {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] eq "NULL"} continue
        set source [scan_source $si]
        if {![llength $source]} {
            error "eco: the scan input of [$inst getName] comes from no register or port"
        }
        dict set successor $source [$inst getName]
    }
    set chains {}
    foreach {clock ports} $scan_chains {
        foreach bit $ports {
            set members {}
            set key [list port "scan_in\[$bit\]"]
            while {[dict exists $successor $key]} {
                set name [dict get $successor $key]
                lappend members $name
                set key [list register $name]
            }
            dict set chains $bit [list $clock $members]
        }
    }
    return $chains
}

