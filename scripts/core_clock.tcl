# ============================================================================
# core_clock.tcl : core_clk insertion and skew across the hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limit 600.0
set skew_limit      100.0

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Flip-flops of both levels and the SRAM clock pins. Clock gates and muxes
# drive clocks and are not sinks.
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

# A top register is gated when a clock gate drives its clock through
# buffers alone.
proc behind_gate {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set cell ""
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set candidate [get_cells -of_objects $driver]
            if {![get_property $candidate is_hierarchical]} {
                set cell $candidate
            }
        }
        if {$cell eq ""} {
            return 0
        }
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return 0
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
}

proc sink_class {pin sram_pins} {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(u_port\d)/} $name -> copy]} {
        return "$copy registers"
    }
    if {$pin in $sram_pins} {
        return "SRAM clock pins"
    }
    if {[behind_gate $pin]} {
        return "gated top registers"
    }
    return "top registers"
}

run_figure core_clk {
    set sinks {}
    foreach pin [clock_sinks core_clk] {
        if {![drives_clock [get_cells -of_objects $pin]]} {
            lappend sinks $pin
        }
    }
    set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]
    set sram_pins [get_pins -quiet -of_objects $srams -filter "name == clk"]
    if {[llength $sram_pins] != [llength $srams]} {
        error "[llength $srams] SRAMs but [llength $sram_pins] SRAM clock pins"
    }
    set names [lmap pin $sinks {get_full_name $pin}]
    foreach pin $sram_pins {
        if {[get_full_name $pin] ni $names} {
            lappend sinks $pin
        }
    }

    set partition_sinks 0
    foreach pin $sinks {
        if {[string first / [get_full_name [get_cells -of_objects $pin]]] >= 0} {
            incr partition_sinks
        }
    }
    if {!$partition_sinks} {
        error "no core_clk sink inside a partition"
    }

    # ------------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------------
    # Insertion counts from the arrival at the port, so it holds the
    # constraints' input driver and the late derate.
    set source [late_arrival [get_ports core_clk]]
    set latest  -1e9
    set earliest 1e9
    set least    1e9
    foreach pin $sinks {
        set late  [expr {[late_arrival $pin] - $source}]
        set early [expr {[early_arrival $pin] - $source}]
        if {$late > $latest} {
            set latest $late
            set latest_pin $pin
        }
        if {$late < $earliest} {
            set earliest $late
            set earliest_pin $pin
        }
        set least [expr {min($least, $early)}]
    }

    # Insertion of each sink class
    set classes {}
    foreach pin $sinks {
        dict lappend classes [sink_class $pin $sram_pins] [expr {[late_arrival $pin] - $source}]
    }
    puts [format "  %-20s %6s %8s %8s %8s %8s" class sinks min median mean max]
    foreach class [lsort [dict keys $classes]] {
        set values [lsort -real [dict get $classes $class]]
        set count [llength $values]
        puts [format "  %-20s %6d %8.1f %8.1f %8.1f %8.1f" $class $count [lindex $values 0] \
            [lindex $values [expr {$count / 2}]] [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values end]]
    }

    report_figure core_clk_sinks [llength $sinks] pins
    report_figure core_clk_sinks_in_partitions $partition_sinks pins
    report_figure core_clk_sram_clock_pins [llength $sram_pins] pins
    report_figure core_clk_insertion_max $latest
    report_figure core_clk_insertion_min $earliest
    report_figure core_clk_skew [expr {$latest - $earliest}]
    puts "  latest:   [get_full_name $latest_pin]"
    puts "  earliest: [get_full_name $earliest_pin]"
    # Late against early adds the whole derate on the common trunk too, so
    # it is printed for reference and not held to the limit.
    report_figure core_clk_skew_late_to_early [expr {$latest - $least}]
}

# ----------------------------------------------------------------------------
# Listed registers
# ----------------------------------------------------------------------------
# Registers named in CLOCK_LISTED, such as those an ECO added, are listed
# with the clock net at their clock pin and its driver, and must not sit
# behind a clock gate.
set failures 0
set listed [expr {[info exists ::env(CLOCK_LISTED)] ? $::env(CLOCK_LISTED) : ""}]
if {[llength $listed]} {
    set by_name {}
    foreach cell [get_cells *] {
        dict set by_name [string map {\\ {}} [get_full_name $cell]] $cell
    }
}
foreach name $listed {
    if {![dict exists $by_name $name]} {
        puts "FAIL core_clk_listed: no register $name"
        incr failures
        continue
    }
    set pin [get_pins -of_objects [dict get $by_name $name] -filter "name == CLK"]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    set class [sink_class $pin {}]
    puts [format "  listed %s: clock net %s, driven by %s (%s), %s, insertion %.1f ps" $name [get_full_name $net] \
        [get_full_name $driver_cell] [get_property $driver_cell ref_name] $class [expr {[late_arrival $pin] - $source}]]
    if {$class ne "top registers"} {
        puts "FAIL core_clk_listed: $name is among the $class"
        incr failures
    }
}
if {[llength $listed] && !$failures} {
    puts "PASS core_clk_listed: [llength $listed] registers on ungated leaves"
}

if {$latest > $insertion_limit} {
    puts [format "FAIL core_clk_insertion: %.1f ps above the limit of %.0f ps" $latest $insertion_limit]
    incr failures
} else {
    puts [format "PASS core_clk_insertion: %.1f ps within %.0f ps" $latest $insertion_limit]
}
set skew [expr {$latest - $earliest}]
if {$skew > $skew_limit} {
    puts [format "FAIL core_clk_skew: %.1f ps above the limit of %.0f ps" $skew $skew_limit]
    incr failures
} else {
    puts [format "PASS core_clk_skew: %.1f ps within %.0f ps" $skew $skew_limit]
}
exit [expr {$failures ? 1 : 0}]
