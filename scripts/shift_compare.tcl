# ============================================================================
# shift_compare.tcl : shift hold of the top against flat timing
# ============================================================================
# Run twice for a corner: first on the flat hierarchy (COMPARE_SIDE=flat),
# which writes the worst shift hold endpoints to COMPARE_FILE, then on the
# top with the partitions' timing views (COMPARE_SIDE=top), which times the
# same endpoints and compares. A flat endpoint inside a partition is met at
# the top on the partition pin that its path enters by; one whose path
# never leaves its partition has no counterpart at the top and is passed
# over, so that the list holds the twenty worst endpoints that the top
# times. Where the endpoint is the same at both levels, its data arrival
# and required time are compared too and printed beside the slack, so that
# a difference in the clock reference of a port budget shows apart from a
# difference in the paths; the verdict rests on the slack alone. Each side
# also names the register that its port budgets count from (the register
# nearest the mean scan_clk arrival among the registers that it sees) with
# that register's early and late clock arrival, in COMPARE_FILE.reference.

set record_port_reference 1
source [file join [file dirname [info script]] flat_load.tcl]

set side      [need_env COMPARE_SIDE]
set table     [need_env COMPARE_FILE]
set count     20
set tolerance 5.0
set searched  4000

# The partition pin that a path enters by, or its own endpoint in the top.
proc top_key {path} {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp {^(u_port\d+)/} $endpoint -> copy]} {
        return $endpoint
    }
    # A path that starts in the copy never leaves it. Its points are not
    # walked: the layout tool could not read the pin of a point of such a
    # path on the release layouts.
    if {[string match $copy/* [get_full_name [get_property $path startpoint]]]} {
        return ""
    }
    # The last point outside the copy drives the net of the pin crossed.
    set outside ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![string match $copy/* [get_full_name $pin]]} {
            set outside $pin
            continue
        }
        if {$outside eq ""} {
            return ""
        }
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $outside]] {
            set name [get_full_name $other]
            if {[regexp "^$copy/\[^/\]+\$" $name]} {
                return $name
            }
        }
        return ""
    }
    return ""
}

proc worst_hold_to {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        set pins [get_ports -quiet $pattern]
    }
    if {![llength $pins]} {
        error "no pin or port $name in the top"
    }
    set paths [find_timing_paths -to $pins -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        error "no hold path to $name in the top"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_property $path arrival] [get_property $path required]
}

# Name, early and late scan_clk arrival of the budgets' reference register.
proc reference_row {side} {
    set pin $::port_reference
    format "%s,%s,%.2f,%.2f" $side [get_full_name $pin] [early_arrival $pin] [late_arrival $pin]
}

run_figure shift_compare {
    if {$side eq "flat"} {
        set file [open $table.reference w]
        puts $file [reference_row flat]
        close $file
        set paths [find_timing_paths -path_delay min -group_path_count $searched -endpoint_path_count 1 -sort_by_slack]
        set rows {}
        set inside 0
        foreach path $paths {
            set key [top_key $path]
            if {$key eq ""} {
                incr inside
                continue
            }
            lappend rows [format "%s,%s,%.2f,%.2f,%.2f" [get_full_name [get_property $path endpoint]] $key \
                [get_property $path slack] [get_property $path arrival] [get_property $path required]]
            if {[llength $rows] == $count} {
                break
            }
        }
        if {[llength $rows] < $count} {
            error "only [llength $rows] of the $searched worst hold endpoints reach the top"
        }
        set file [open $table w]
        puts $file [join $rows \n]
        close $file
        puts "PASS shift_compare_flat: $count endpoints written to $table ($inside worse ones inside the partitions passed over)"
    } else {
        set file [open $table]
        set rows [split [string trim [read $file]] \n]
        close $file
        set file [open $table.reference]
        set references [list [string trim [read $file]] [reference_row top]]
        close $file
        foreach row $references {
            if {[llength [split $row ,]] != 4} {
                error "$table.reference: cannot read the row '$row'"
            }
            lassign [split $row ,] where pin early late
            puts [format "reference register, %-4s %-60s early %8.1f late %8.1f" $where $pin $early $late]
        }
        set flat_early [lindex [split [lindex $references 0] ,] 2]
        set top_early  [lindex [split [lindex $references 1] ,] 2]
        puts [format "reference register, early arrival top - flat: %.1f ps" [expr {$top_early - $flat_early}]]
        if {[llength $rows] < $count} {
            error "$table holds [llength $rows] rows, not $count"
        }
        set misses 0
        set compared 0
        puts [format "%-64s %-40s %8s %8s %7s %8s %8s" endpoint "top endpoint" flat top diff arrival required]
        foreach row $rows {
            if {[llength [split $row ,]] != 5} {
                error "$table: cannot read the row '$row'"
            }
            lassign [split $row ,] endpoint key flat flat_arrival flat_required
            lassign [worst_hold_to $key] top top_arrival top_required
            set difference [expr {$top - $flat}]
            incr compared
            if {abs($difference) > $tolerance} {
                incr misses
            }
            if {$key eq $endpoint} {
                set arrival  [format %8.1f [expr {$top_arrival - $flat_arrival}]]
                set required [format %8.1f [expr {$top_required - $flat_required}]]
            } else {
                set arrival  --
                set required --
            }
            puts [format "%-64s %-40s %8.1f %8.1f %7.1f %8s %8s" $endpoint $key $flat $top $difference $arrival $required]
        }
        if {!$compared} {
            error "no endpoint of the flat list reaches the top"
        }
        if {$misses} {
            puts "FAIL shift_compare: $misses of $compared endpoints differ by more than $tolerance ps"
            exit 1
        }
        puts "PASS shift_compare: $compared endpoints within $tolerance ps"
    }
}
