# ============================================================================
# flat_load.tcl : flat timing session of a routed hierarchy
# ============================================================================
# Sourced by the figure scripts. The netlists, parasitics, constraints,
# mode and corner come from the environment, one corner per session.

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL setup: cannot read $path"
        exit 1
    }
    return $path
}

# An error anywhere in a figure script is a failure of that script.
proc run_figure {name body} {
    if {[catch {uplevel 1 $body} message]} {
        puts "FAIL $name: could not be measured ($message)"
        exit 1
    }
}

set flat_top       [need_env FLAT_TOP]
set flat_netlists  [need_env FLAT_NETLISTS]
set flat_spef      [need_env FLAT_SPEF]
set block_spef     [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : ""}]
set block_cells    [expr {[info exists ::env(BLOCK_INSTANCES)] ? $::env(BLOCK_INSTANCES) : ""}]
set flat_sdc       [need_env FLAT_SDC]
set flat_mode      [need_env FLAT_MODE]
set flat_corner    [string toupper [need_env FLAT_CORNER]]
set lib_dir        [need_env FLOW_HOME]/platforms/asap7/lib/NLDM

foreach path [concat $flat_netlists $flat_spef $block_spef $flat_sdc] {
    need_file $path
}
if {$flat_corner ni {SS TT FF}} {
    puts "FAIL setup: corner $flat_corner is not SS, TT or FF"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${flat_corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${flat_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${flat_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${flat_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${flat_corner}_nldm_211120.lib.gz
}
# The SRAM has a typical view only. The constraints derate it at every corner.
read_liberty $lib_dir/fakeram_256x64.lib

# With BLOCK_LIB and the top's netlist alone, the partitions are linked to
# their timing view, as the top's own timing sees them.
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
    read_liberty [need_file $::env(BLOCK_LIB)]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# The partition's netlist is read ahead of the top's, so that the top links
# to the routed module and not to a timing view.
foreach netlist $flat_netlists {
    read_verilog $netlist
}
link_design $flat_top

read_spef $flat_spef
foreach instance $block_cells {
    if {[get_cells -quiet $instance] eq ""} {
        puts "FAIL setup: no instance $instance in $flat_top"
        exit 1
    }
    read_spef -path $instance $block_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Sign-off's case analysis is selected by SIGNOFF_MODE, and the port budgets
# count from the propagated tree once clock_tree_built is set.
set ::env(SIGNOFF_MODE) $flat_mode
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# A script that sets record_port_reference before sourcing this file gets
# the register that the shift port budgets count from, found again here in
# the state in which the constraints found it (scan_en still held).
if {[info exists ::record_port_reference] && $flat_mode eq "shift"} {
    set reference_words [at_mean_arrival scan_clk]
    set at [lsearch -exact $reference_words -reference_pin]
    if {$at < 0} {
        puts "FAIL setup: the shift port budgets have no reference register"
        exit 1
    }
    set ::port_reference [lindex $reference_words [expr {$at + 1}]]
}

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which in shift would leave every gated register untimed. scan_en
# is therefore left free, and the scan flip-flops' own SE pins are held at 1
# in its place, as the layout flow does.
if {$flat_mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set_case_analysis 1 [get_pins -of_objects $scan_cells -filter "name == SE"]
}

# The top's constraints see each partition as a cell, so the partition's own
# crossing bounds are applied here to every copy. Copy N takes the lane
# clocks pN_rx_clk_*, and the bounds are those of the partition's
# functional constraints.
set crossing_bound 600
proc bound_crossing {from to} {
    global crossing_bound
    set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}

if {$flat_mode eq "func"} {
    foreach instance $block_cells {
        if {![regexp {([0-9]+)$} $instance -> port]} {
            puts "FAIL setup: instance $instance carries no port number"
            exit 1
        }
        set lane_clocks [get_clocks p${port}_rx_clk_*]
        set core_clock  [get_clocks core_clk]

        # Write pointers and lock flags into core_clk
        bound_crossing $lane_clocks [data_pins [clocked_registers core_clk $instance/*.first_stage*]]

        # Buffer entries, read behind the synchronized write pointer
        bound_crossing [clocked_registers "p${port}_rx_clk_*" $instance/*.u_buffer.*entry*] $core_clock

        # Read pointers into each lane domain
        bound_crossing $core_clock [data_pins [clocked_registers "p${port}_rx_clk_*" $instance/*.first_stage*]]

        # Clears of the lanes' stop synchronizers
        bound_crossing $core_clock [get_pins $instance/u_lane*.u_stop_sync.stage*/RESETN]
    }
}

# ----------------------------------------------------------------------------
# Common queries
# ----------------------------------------------------------------------------
# Rising-edge clock pins of the registers and macros that a clock reaches.
proc clock_sinks {clock} {
    all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins
}

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc early_arrival {pin} {
    get_property $pin arrival_min_rise
}

proc report_figure {name value {unit ps}} {
    puts [format "FIGURE %-44s %10.1f %s" $name $value $unit]
}
