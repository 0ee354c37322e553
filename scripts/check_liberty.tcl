# ============================================================================
# check_liberty.tcl : partition timing view against its flat timing
# ============================================================================
# The view is written without clock uncertainty, with the derates of
# lmon_common.sdc in its setup and hold, and with its delay arcs underated,
# because the timer that reads it derates delay arcs as cell arcs and leaves
# checks alone. Setup and hold are therefore timed here with the derates,
# and clock-to-output without them.
#
# The tolerance is 5 ps, half the 10 ps hold uncertainty that the top keeps
# on every clock, so that a view error inside it cannot use up the margin of
# a boundary path. It is far above the view's rounding (0.01 ps). A share of
# the value is not used, because 3 % of a 500 ps clock-to-output arc would
# exceed that margin.
#
# Flat checks that the view leaves out (inputs held by case analysis, or
# under a false path, when the view was written) are listed, not counted.

set script_dir [file dirname [file normalize [info script]]]

proc fail {message} {
    puts "FAIL check-liberty: $message"
    exit 1
}

proc need_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set level        [need_env LEVEL]
set build_dir    [need_env BUILD_DIR]
set view_corner  [string tolower [need_env CORNER]]
set view         [need_env VIEW_LIB $build_dir/${level}_$view_corner.lib]
set view_modes   [need_env VIEW_MODES "func shift"]
set out_dir      [need_env VIEW_CHECK_DIR]
set python       [need_env PYTHON python3]
set tolerance_ps [need_env VIEW_TOLERANCE_PS 5.0]

# ----------------------------------------------------------------------------
# Table point
# ----------------------------------------------------------------------------
# 20 ps is an index of every slew axis in the views. Outputs are read at the
# load index nearest 40 fF that all of a pin's tables hold, so that the
# load-dependent part of each arc is exercised.
set clock_slew   [need_env VIEW_CLOCK_SLEW 20.0]
set data_slew    [need_env VIEW_DATA_SLEW 20.0]
set wanted_load  [need_env VIEW_LOAD 40.0]

if {$level eq "lmon"} {
    fail "the top's view needs the partition netlists, which this session does not read"
}
if {$view_corner ni {ss tt ff}} {
    fail "corner $view_corner is not ss, tt or ff"
}
set mode_files {}
foreach mode $view_modes {
    dict set mode_files $mode [file join $script_dir .. constraints ${level}_$mode.sdc]
}
foreach path [concat $view $build_dir/final.v $build_dir/final.spef [dict values $mode_files]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Flat values
# ----------------------------------------------------------------------------
# Times from the timer's path ends are in seconds.
proc picoseconds {seconds} {
    expr {$seconds * 1e12}
}

set setup_roles {setup recovery {clock gating setup}}
set hold_roles  {hold removal {clock gating hold}}

# Setup or hold of one input against its clock pin, for data rising or
# falling at the pin and the given clock edge: the worst register behind
# the pin. Empty where no check is reached. Inputs are launched on the
# rising edge at time 0.
proc input_check {port clock kind edge transition} {
    global setup_roles hold_roles
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set roles [expr {$kind eq "setup" ? $setup_roles : $hold_roles}]
    set worst ""
    foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -${edge}_to [get_clocks $clock] \
                          -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end check_role] ni $roles} {
            continue
        }
        set target [picoseconds [$path_end target_clk_time]]
        set slack [get_property $path_end slack]
        set value [expr {$kind eq "setup" ? $target - $slack : -$slack - $target}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Clock-to-output of one output from the rising edge at its clock pin.
proc output_delay {port clock kind transition} {
    set worst ""
    foreach path_end [find_timing_paths -rise_from [get_clocks $clock] -${transition}_to [get_ports $port] \
                          -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set value [picoseconds [$path_end data_arrival_time]]
        if {$worst eq "" || ($kind eq "max" ? $value > $worst : $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc cell {value} {
    if {$value eq ""} {
        return [format "%8s" --]
    }
    format "%8.2f" $value
}

proc compare {key flat_values} {
    global view_arcs tolerance_ps failures
    lassign $key pin clock kind edge
    set view_values [dict get $view_arcs $key]
    set worst 0.0
    set status ok
    set columns {}
    foreach transition {rise fall} {
        set view_value ""
        if {[dict exists $view_values $transition]} {
            set view_value [dict get $view_values $transition]
        }
        set flat_value [dict get $flat_values $transition]
        append columns " [cell $view_value] [cell $flat_value]"
        if {$view_value eq ""} {
            continue
        }
        if {$flat_value eq ""} {
            set status "no flat path  FAIL"
            continue
        }
        set difference [expr {$view_value - $flat_value}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
    }
    if {$status eq "ok" && abs($worst) > $tolerance_ps} {
        set status FAIL
    }
    if {$status ne "ok"} {
        incr failures
    }
    puts [format "%-22s %-10s %-6s %-4s%s %8.2f  %s" $pin $clock $kind $edge $columns $worst $status]
}

proc report_unmodelled {pin clock kind value} {
    global unmodelled
    puts [format "%-22s %-10s %-6s %-4s %8s %8s  not in the view" $pin $clock $kind -- -- [cell $value]]
    incr unmodelled
}

# ----------------------------------------------------------------------------
# Constraints of a mode
# ----------------------------------------------------------------------------
# The mode's own file sets the clocks, case analysis, derates and timer
# variables that its view was written with. Its port budgets, uncertainty,
# exceptions and port drivers and loads are left out while it is read,
# because each arc is measured from the pin itself.
set left_out {
    set_clock_uncertainty set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_driving_cell set_load set_input_transition
}

proc read_mode {mode file} {
    global left_out
    foreach command $left_out {
        rename $command view_check_$command
        proc $command {args} {}
    }
    set status [catch {uplevel #0 [list read_sdc $file]} message]
    foreach command $left_out {
        rename $command {}
        rename view_check_$command $command
    }
    if {$status} {
        error "$file: $message"
    }

    # The flow writes the shift view with its own shift settings.
    if {$mode eq "shift" && [info procs prepare_shift_timing] ne ""} {
        prepare_shift_timing 0
    }
}

# An error anywhere below fails the check.
if {[catch {

    # ------------------------------------------------------------------------
    # Arcs of the view
    # ------------------------------------------------------------------------
    set arc_file $out_dir/arcs_[file rootname [file tail $view]].tsv
    if {[catch {exec $python $script_dir/liberty_arcs.py $view --cell $level --clock-slew $clock_slew \
                     --data-slew $data_slew --load $wanted_load --out $arc_file} message]} {
        fail "cannot read the view: $message"
    }

    set view_pins {}
    set view_arcs {}
    set port_loads {}
    set related {}
    set interpolated 0
    set handle [open $arc_file]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            pin {
                dict set view_pins [lindex $fields 1] [lindex $fields 2]
            }
            load {
                dict set port_loads [lindex $fields 1] [lindex $fields 2]
            }
            arc {
                lassign [lrange $fields 1 end] pin clock kind edge transition value point
                dict set view_arcs [list $pin $clock $kind $edge] $transition $value
                dict set related $clock 1
                if {$point ne "exact"} {
                    incr interpolated
                }
            }
        }
    }
    close $handle
    puts "view $view: [dict size $view_arcs] arcs on [dict size $related] clock pins,\
          $interpolated table values between index points"

    # ------------------------------------------------------------------------
    # Libraries
    # ------------------------------------------------------------------------
    source [file join $script_dir .. flow load.tcl]

    foreach file [corner_libraries [string toupper $view_corner]] {
        read_liberty $file
    }
    read_verilog $build_dir/final.v

    set failures 0
    set unmodelled 0
    set checked {}
    set timer_variables {}
    foreach name [info globals sta_*] {
        dict set timer_variables $name [set ::$name]
    }

    # ------------------------------------------------------------------------
    # One pass for each mode
    # ------------------------------------------------------------------------
    # Linking again clears the constraints of the mode before, but not the
    # timer variables that its file may have set, which are put back.
    foreach mode $view_modes {
        link_design $level
        read_spef $build_dir/final.spef
        dict for {name value} $timer_variables {
            set ::$name $value
        }
        set ::env(SDC_NO_DRIVERS) 1
        read_mode $mode [dict get $mode_files $mode]

        # Clock pins of the mode that the view relates arcs to, and their
        # clocks
        set clock_names {}
        set pin_names {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                set pin [get_full_name $source]
                if {[dict exists $related $pin] && ![dict exists $clock_names $pin]} {
                    dict set clock_names $pin [get_name $clock]
                    dict set pin_names [get_name $clock] $pin
                }
            }
        }
        set clocks [dict keys $clock_names]
        set keys {}
        foreach key [lsort [dict keys $view_arcs]] {
            if {[lindex $key 1] in $clocks && ![dict exists $checked $key]} {
                lappend keys $key
            }
        }
        puts ""
        if {![llength $keys]} {
            puts "mode $mode: no arcs"
            continue
        }
        puts "mode $mode: [llength $keys] arcs on [join $clocks {, }]"

        # The clocks are timed apart, so that every check is launched and
        # captured on the one pin.
        set groups {}
        foreach clock [all_clocks] {
            lappend groups -group $clock
        }
        if {[llength $groups] > 2} {
            set_clock_groups -asynchronous {*}$groups
        }
        set_propagated_clock [all_clocks]

        # Slews, loads and port delays
        set data_inputs {}
        foreach port [all_inputs] {
            if {[get_full_name $port] ni $clocks} {
                lappend data_inputs $port
            }
        }
        set_input_transition $clock_slew [get_ports $clocks]
        set_input_transition $data_slew $data_inputs
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set_load [expr {[dict exists $port_loads $name] ? [dict get $port_loads $name] : 0.0}] $port
        }
        foreach clock [dict values $clock_names] {
            set_input_delay 0 -clock $clock -add_delay $data_inputs
            set_output_delay 0 -clock $clock -add_delay [all_outputs]
        }

        puts [format "%-22s %-10s %-6s %-4s %8s %8s %8s %8s %8s  %s" \
                  pin clock arc edge view_r flat_r view_f flat_f diff status]

        # Setup and hold, derated
        foreach key $keys {
            lassign $key pin clock kind edge
            if {$kind ni {setup hold}} {
                continue
            }
            set values {}
            foreach transition {rise fall} {
                dict set values $transition [input_check $pin [dict get $clock_names $clock] $kind $edge $transition]
            }
            compare $key $values
            dict set checked $key 1
            dict set checked [list $pin $clock $kind] 1
        }
        foreach port $data_inputs {
            set pin [get_full_name $port]
            foreach kind {setup hold} {
                set delay [expr {$kind eq "setup" ? "max" : "min"}]
                set roles [expr {$kind eq "setup" ? $setup_roles : $hold_roles}]
                foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 20 \
                                      -endpoint_path_count 1] {
                    set clock [get_name [get_property $path_end endpoint_clock]]
                    if {[$path_end check_role] ni $roles || ![dict exists $pin_names $clock]} {
                        continue
                    }
                    set clock_pin [dict get $pin_names $clock]
                    if {[dict exists $checked [list $pin $clock_pin $kind]]} {
                        continue
                    }
                    dict set checked [list $pin $clock_pin $kind] 1
                    report_unmodelled $pin $clock_pin $kind [input_check $pin $clock $kind rise rise]
                }
            }
        }

        # Clock-to-output, underated
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
        foreach key $keys {
            lassign $key pin clock kind edge
            if {$kind ni {max min}} {
                continue
            }
            if {$edge ne "rise"} {
                puts [format "%-22s %-10s %-6s %-4s  falling-edge arcs are not timed  FAIL" $pin $clock $kind $edge]
                incr failures
                continue
            }
            set values {}
            foreach transition {rise fall} {
                dict set values $transition [output_delay $pin [dict get $clock_names $clock] $kind $transition]
            }
            compare $key $values
            dict set checked $key 1
            dict set checked [list $pin $clock $kind] 1
        }
        foreach port [all_outputs] {
            set pin [get_full_name $port]
            foreach kind {max min} {
                foreach path_end [find_timing_paths -to $port -path_delay $kind -group_path_count 20 \
                                      -endpoint_path_count 1] {
                    set start_clock [get_property $path_end startpoint_clock]
                    if {$start_clock eq "" || ![dict exists $pin_names [get_name $start_clock]]} {
                        continue
                    }
                    set clock_pin [dict get $pin_names [get_name $start_clock]]
                    if {[dict exists $checked [list $pin $clock_pin $kind]]} {
                        continue
                    }
                    dict set checked [list $pin $clock_pin $kind] 1
                    report_unmodelled $pin $clock_pin $kind [picoseconds [$path_end data_arrival_time]]
                }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Ports and clocks that no mode covers
    # ------------------------------------------------------------------------
    puts ""
    set netlist_pins {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        dict set netlist_pins $name 1
        if {![dict exists $view_pins $name]} {
            puts [format "%-22s not in the view  FAIL" $name]
            incr failures
        }
    }
    foreach name [dict keys $view_pins] {
        if {![dict exists $netlist_pins $name]} {
            puts [format "%-22s not in the netlist  FAIL" $name]
            incr failures
        }
    }
    foreach key [lsort [dict keys $view_arcs]] {
        if {![dict exists $checked $key]} {
            lassign $key pin clock kind edge
            puts [format "%-22s %-10s %-6s %-4s  no mode clocks %s  FAIL" $pin $clock $kind $edge $clock]
            incr failures
        }
    }

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    puts ""
    puts "corner $view_corner, modes $view_modes, tolerance $tolerance_ps ps,\
          clock slew $clock_slew ps, data slew $data_slew ps"
    puts "[dict size $view_arcs] arcs compared, $unmodelled flat checks not in the view"
    if {$failures} {
        puts "FAIL check-liberty: $failures arcs beyond tolerance"
        exit 1
    }
    puts "PASS check-liberty"

} message]} {
    fail "could not be timed ($message)"
}
