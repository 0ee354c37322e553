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

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave the gated registers untimed in shift. Where
# the level sets shift_free_scan_enable, scan_en is left free, so that both
# inputs of every scan flip-flop are timed.
if {[info exists shift_free_scan_enable] && $shift_free_scan_enable} {
    unset_case_analysis [get_ports scan_en]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Shift clock balance
# ----------------------------------------------------------------------------
# In shift every clock mux passes scan_clk, so a short tree, such as the
# register port's, meets the core registers with hundreds of ps of skew.
# Each entry of shift_delays (pin, registers, insertion behind them) is a
# branch of scan_clk, and gets delay cells on that pin alone until its
# registers' mean arrival reaches that of the latest branch, the last few
# picoseconds by smaller trim cells.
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

# Delay cells stand at the pin that they delay, so that the wire to it is
# driven by the branch's own buffer: an HB4 at the driver of a partition
# pin's net gave 150 ps in place of 70.
proc pin_location {name} {
    set block [ord::get_db_block]
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set box [[$inst findITerm [string range $name [expr {$split + 1}] end]] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

if {[info exists shift_delays]} {
    set branches {}
    set target 0.0
    foreach {delay_pin pattern insertion} $shift_delays {
        set domain [get_pins $pattern]
        lappend branches $delay_pin $domain $insertion
        set target [expr {max($target, [mean_arrival $domain] + $insertion)}]
    }
    puts [format "shift_hold: latest branch at %.1f ps" $target]

    # A pin on the trunk, such as the core mux's scan input, is freed for the
    # insertion with its cell and net, which are held again after it.
    set cells {}
    foreach {delay_pin domain insertion} $branches {
        set held [list [get_cells -of_objects [get_pins $delay_pin]] [get_nets -of_objects [get_pins $delay_pin]]]
        unset_dont_touch $held
        for {set stage 0} {$stage < $shift_delay_max} {incr stage} {
            set mean [expr {[mean_arrival $domain] + $insertion}]
            if {$target - $mean >= $shift_delay_step * 0.75} {
                set delay_cell $shift_delay_cell
            } elseif {$target - $mean >= $shift_trim_step / 2.0} {
                set delay_cell $shift_trim_cell
            } else {
                break
            }
            set name shift_delay_[string map {. _ / _} $delay_pin]_$stage
            set cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $delay_pin] \
                -location [pin_location $delay_pin] -buffer_name $name -net_name $name]
            lappend cells [$cell getName]
        }
        set_dont_touch $held
        puts [format "shift_hold: %s at %.1f ps after %d delay cells" $delay_pin $mean $stage]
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
