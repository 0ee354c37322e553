# ============================================================================
# shift_hold.tcl : hold repair under the scan shift constraints
# ============================================================================
# The layout stages time the functional constraints, in which scan_clk
# does not exist. Scan inputs, chains and the reset pins' removal checks
# are timed on scan_clk only in shift, so their hold is repaired here, at
# SS and FF, before global routing.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_checkpoint 7_cts both

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Shift clock balance
# ----------------------------------------------------------------------------
# In shift every clock mux passes scan_clk, so a short tree, such as the
# register port's, meets the core registers with hundreds of ps of skew.
# Each entry of shift_delays (pin, registers, insertion behind the pin)
# gets delay cells on that scan_clk input alone, until its registers' mean
# arrival reaches the mean of the level's other registers.
proc late_arrival {pin} {
    with_output_to_variable report {report_arrival -scene slow -digits 2 $pin}
    if {[regexp {\(scan_clk \^\) r [-\d.]+:([-\d.]+)} $report -> late]} {
        return $late
    }
    return ""
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set late [late_arrival $pin]
        if {$late ne ""} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    if {!$count} {
        error "shift_hold: no scan_clk arrival at the sampled registers"
    }
    expr {$sum / $count}
}

if {[info exists shift_delays]} {
    set own {}
    set step 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[incr step] % 50 == 0} {
            lappend own $pin
        }
    }
    set target [mean_arrival $own]

    set cells {}
    foreach {delay_pin pattern insertion} $shift_delays {
        set domain [get_pins $pattern]
        for {set stage 0} {$stage < $shift_delay_max} {incr stage} {
            set mean [expr {[mean_arrival $domain] + $insertion}]
            if {$mean + $shift_delay_step / 2.0 >= $target} break
            set name shift_delay_[string map {. _ / _} $delay_pin]_$stage
            set cell [insert_buffer -buffer_cell $shift_delay_cell -load_pins [get_pins $delay_pin] \
                -buffer_name $name -net_name $name]
            lappend cells [$cell getName]
        }
        puts [format "shift_hold: %s at %.1f ps after %d delay cells, top registers at %.1f ps" \
            $delay_pin $mean $stage $target]
    }
    if {[llength $cells]} {
        set_dont_touch [get_cells $cells]
        detailed_placement
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
repair_hold $shift_hold_margin
adopt_new_cells
detailed_placement
check_placement -verbose

report_stage_timing 7_shift
save_checkpoint 7_shift
