# ============================================================================
# shift_compare.tcl : shift hold of the top against flat timing
# ============================================================================
# Run twice for a corner: first on the flat hierarchy (COMPARE_SIDE=flat),
# which writes the worst shift hold endpoints to COMPARE_FILE, then on the
# top with the partitions' timing views (COMPARE_SIDE=top), which times the
# same endpoints and compares. A flat endpoint inside a partition is met at
# the top on the partition pin that its path enters by.

source [file join [file dirname [info script]] flat_load.tcl]

set side      [need_env COMPARE_SIDE]
set table     [need_env COMPARE_FILE]
set count     20
set tolerance 5.0

# The partition pin that a path enters by, or its own endpoint in the top.
proc top_key {path} {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp {^(u_port\d+)/} $endpoint -> copy]} {
        return $endpoint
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
    get_property [lindex $paths 0] slack
}

run_figure shift_compare {
    if {$side eq "flat"} {
        set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        set paths [lrange $paths 0 [expr {$count - 1}]]
        if {[llength $paths] < $count} {
            error "only [llength $paths] hold endpoints"
        }
        set file [open $table w]
        foreach path $paths {
            set key [top_key $path]
            if {$key eq ""} {
                set key internal
            }
            puts $file [format "%s,%s,%.2f" [get_full_name [get_property $path endpoint]] $key [get_property $path slack]]
        }
        close $file
        puts "PASS shift_compare_flat: $count endpoints written to $table"
    } else {
        set file [open $table]
        set rows [split [string trim [read $file]] \n]
        close $file
        if {[llength $rows] < $count} {
            error "$table holds [llength $rows] rows, not $count"
        }
        set misses 0
        set compared 0
        puts [format "%-64s %-40s %8s %8s %7s" endpoint "top endpoint" flat top diff]
        foreach row $rows {
            lassign [split $row ,] endpoint key flat
            if {$key eq "internal"} {
                puts [format "%-64s %-40s %8.1f %8s %7s" $endpoint "inside the partition" $flat -- --]
                continue
            }
            set top [worst_hold_to $key]
            set difference [expr {$top - $flat}]
            incr compared
            if {abs($difference) > $tolerance} {
                incr misses
            }
            puts [format "%-64s %-40s %8.1f %8.1f %7.1f" $endpoint $key $flat $top $difference]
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
