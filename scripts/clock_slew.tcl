# ============================================================================
# clock_slew.tcl : slew on the clock tree against the SDC's limit
# ============================================================================
# The limit is read from the mode's constraints and the files that they
# source. Where none sets set_max_transition -clock_path, the figure is not
# constrained and the layout is not read.

if {![info exists ::env(FLAT_SDC)] || ![file readable $::env(FLAT_SDC)]} {
    puts "FAIL clock_slew: no readable constraints (FLAT_SDC)"
    exit 1
}

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------
proc sdc_lines {path} {
    set file [open $path]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    split $text \n
}

set sdc_files [list $::env(FLAT_SDC)]
set sdc_dir   [file dirname $::env(FLAT_SDC)]
foreach line [sdc_lines $::env(FLAT_SDC)] {
    if {[regexp {^\s*source\s+\[file join \$constraints_dir ([^\]\s]+)\]} $line -> name]} {
        lappend sdc_files [file join $sdc_dir $name]
    }
}

set limits {}
foreach path $sdc_files {
    if {![file readable $path]} {
        puts "FAIL clock_slew: cannot read $path"
        exit 1
    }
    foreach line [sdc_lines $path] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
        if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $line -> value]} {
            puts "FAIL clock_slew: unparsed limit in $path: [string trim $line]"
            exit 1
        }
        lappend limits $value
    }
}

if {![llength $limits]} {
    puts [format "FIGURE %-44s %10s" clock_slew_limit not_constrained]
    puts "SKIP clock_slew: no constraint of [file tail $::env(FLAT_SDC)] sets set_max_transition -clock_path, so clock-path slew is not measured"
    exit 0
}
set limit [tcl::mathfunc::min {*}$limits]

# ----------------------------------------------------------------------------
# Slew at every pin of the clock network
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_load.tcl]

set session "${flat_mode}_[string tolower $flat_corner]"
set worst 0.0
set over 0
set pins 0
run_figure clock_slew {
    foreach pin [get_pins -hierarchical *] {
        # A pin carries a clock where the timer finds one at it: every
        # buffer, gate, mux and register clock pin of a tree. The pin
        # property is_clock marks the cells' clock pins alone, which left
        # the buffers between them unread.
        if {![llength [get_property $pin clocks]]} continue
        incr pins
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
        if {$slew > $limit} {
            incr over
        }
    }
    if {!$pins} {
        error "no pin of the clock network was found"
    }
}

report_figure clock_slew_limit_$session $limit
report_figure clock_slew_pins_$session $pins pins
report_figure clock_slew_worst_$session $worst
puts "  worst: [get_full_name $worst_pin]"
if {$over} {
    puts [format "FAIL clock_slew_%s: %d clock pins above %.1f ps" $session $over $limit]
    exit 1
}
puts [format "PASS clock_slew_%s: every clock pin within %.1f ps" $session $limit]
