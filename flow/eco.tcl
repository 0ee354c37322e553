# ============================================================================
# eco.tcl : last fixes on the routed database
# ============================================================================
# The routed design is extracted and timed in both modes at SS and FF. What
# still misses is repaired by the router's repair rounds, which route only
# the nets that they change, and the design is timed again. With nothing
# to fix the database passes through unchanged.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_checkpoint 9_route both both
set_mode shift
prepare_shift_timing 0

# The sign-off counts the shift input budgets from a register that it picks
# after extraction. On top-66 it picked one of port 0's shadow registers,
# and scan_in[130] and four lane resets of port 3, read here at 12 ps or
# more, missed hold at FF by up to 7.1 ps. A level that sets
# routed_scan_input_margin keeps that margin on its scan inputs here.
if {[info exists routed_scan_input_margin]} {
    set ports [expr {[info exists scan_input_ports] ? $scan_input_ports : {scan_in*}}]
    set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$routed_scan_input_margin}] [get_ports $ports]
}
set_mode func

# A chain hop from a port's clock tree into the core tree is clocked from
# two muxes in function, and its scan input missed hold there by 8.7 ps at
# sign-off (top-50), so the routed design times scan inputs in function too.
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

set_routing_layers -signal $signal_layers -clock $clock_layers

set report $build_dir/10_eco.rpt
set rules  $platform/rcx_patterns.rules

proc extract_routed {} {
    global build_dir rules
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/10_eco.spef
    read_spef $build_dir/10_eco.spef
}

# Misses of one mode: failing setup and hold endpoints, worst slacks, and
# slew and capacitance violators.
proc mode_misses {mode} {
    set_mode $mode
    set scenes [mode_scenes $mode]
    set setup [find_timing_paths -scenes $scenes -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set hold  [find_timing_paths -scenes $scenes -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst_setup [get_property [lindex [find_timing_paths -scenes $scenes -path_delay max -sort_by_slack] 0] slack]
    set worst_hold  [get_property [lindex [find_timing_paths -scenes $scenes -path_delay min -sort_by_slack] 0] slack]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set_mode func
    list [llength $setup] [llength $hold] $worst_setup $worst_hold $slew $capacitance
}

proc report_misses {file label} {
    set total 0
    foreach mode {func shift} {
        lassign [mode_misses $mode] setup hold worst_setup worst_hold slew capacitance
        puts $file [format "%-8s %-6s %8.1f %8d %8.1f %8d %6d %6d" $label $mode $worst_setup $setup $worst_hold $hold $slew $capacitance]
        incr total [expr {$setup + $hold + $slew + $capacitance}]
    }
    return $total
}

# ----------------------------------------------------------------------------
# Timing of the routed design
# ----------------------------------------------------------------------------
extract_routed
set file [open $report w]
puts $file [format "%-8s %-6s %8s %8s %8s %8s %6s %6s" step mode setup_ps failing hold_ps failing slew cap]
if {[info exists shift_output_margins]} {
    puts $file "shift outputs timed with the flow's hold margins (ports, ps): $shift_output_margins"
}
set misses [report_misses $file before]

# ----------------------------------------------------------------------------
# Shift clock balance on extracted wires
# ----------------------------------------------------------------------------
# Estimates read the long scan_clk branches up to 55 ps slower than
# extraction (top-16), so the branches that extraction finds early get
# their last delay cells here. The router's repair rounds then route them.
set before [llength [get_cells -quiet shift_delay_eco*]]
set_mode shift
balance_shift_branches shift_fast none _eco
set_mode func
set balanced [expr {[llength [get_cells -quiet shift_delay_eco*]] - $before}]
puts $file "eco: $balanced delay cells on the scan_clk branches"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {($misses || $balanced) && [info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
    source $::env(ROUTED_REPAIR)
    extract_routed
    set misses [report_misses $file after]
    set result "repaired, $misses misses remain"
} elseif {$misses || $balanced} {
    set result "$misses misses, $balanced unrouted delay cells and no repair step"
} else {
    set result "nothing to fix"
}
puts $file "eco: $result"
close $file
puts "eco: $result"

save_checkpoint 10_eco
