# ============================================================================
# eco_match_filter_repair.tcl : repair and files of the match filter ECO
# ============================================================================
# A session of its own, so that the constraints bind to the registers that
# the ECO added: read before the edit, the reg_clk crossing's exceptions
# missed the new access_data[9], and repair padded that crossing for hold.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
open_checkpoint eco_edit both both
set_mode shift
prepare_shift_timing 0
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers

set block      [ord::get_db_block]
set eco_prefix eco_mf

# Setup slack that repair aims for; the released top's worst path outside
# the ECO has 45 ps in this flow's timing, so only the ECO's paths lie under.
set eco_setup_margin 20

# Hold slack that the ECO's own paths are mended to. Sign-off read the new
# register port bit's shift hold 5 ps below this flow's extraction (eco-1),
# so these paths keep more than the flow's routed margin of 5 ps.
set eco_hold_margin 12

# Registers that the ECO added or changed, whose paths alone are mended
set file [open $build_dir/eco_registers.txt]
set eco_registers [lmap name [split [string trim [read $file]] "\n"] {string map {\\ {}} $name}]
close $file

# Delay cells for hold, each from the deficit (ps) that it is used for
set eco_hold_cells {30 HB4xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 8 HB2xp67_ASAP7_75t_R 0 HB1xp67_ASAP7_75t_R}
set report [open $build_dir/eco_repair.rpt w]

# Cells of the edit may move in legalization; every other cell is held.
set file [open $build_dir/eco_new_cells.txt]
set new_names [split [string trim [read $file]] "\n"]
close $file
set before {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names} {
        dict set before [$inst getName] [$inst getOrigin]
    }
}

# ----------------------------------------------------------------------------
# Timing on extracted wires, and repair
# ----------------------------------------------------------------------------
proc extract_routed {} {
    global build_dir platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    read_spef $build_dir/eco.spef
}

# Setup and limits are repaired by the router's repair rounds. Hold is
# mended here, endpoint by endpoint: the resizer's hold repair put 82 delay
# cells on released scan hops that met hold by 12 ps and more, to mend two
# endpoints of the ECO. Each endpoint under the margin gets a delay cell at
# its pin, sized to its deficit, until it meets the margin; the cells are
# then placed and routed incrementally.
proc path_register {pin} {
    if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
        return ""
    }
    return [string map {\\ {}} $name]
}

proc hold_endpoints {margin} {
    global eco_registers
    set pins {}
    foreach mode {func shift} {
        set_mode $mode
        foreach path [find_timing_paths -scenes [mode_scenes $mode] -path_delay min -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
            if {[path_register [get_property $path endpoint]] ni $eco_registers
                && [path_register [get_property $path startpoint]] ni $eco_registers} continue
            set pin [get_full_name [get_property $path endpoint]]
            if {![dict exists $pins $pin] || [get_property $path slack] < [dict get $pins $pin]} {
                dict set pins $pin [get_property $path slack]
            }
        }
    }
    set_mode func
    return $pins
}

proc mend_hold {margin} {
    global eco_hold_cells report
    set cells {}
    for {set round 0} {$round < 12} {incr round} {
        set pins [hold_endpoints $margin]
        if {![dict size $pins]} break
        dict for {pin slack} $pins {
            set deficit [expr {$margin - $slack}]
            set cell [lindex $eco_hold_cells end]
            foreach {least master} $eco_hold_cells {
                if {$deficit >= $least} {
                    set cell $master
                    break
                }
            }
            set name eco_mf_hold_[llength $cells]
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [pin_location $pin] \
                -buffer_name $name -net_name $name
            lappend cells $name
            puts $report [format "  hold %-60s %8.1f ps: %s" $pin $slack $cell]
        }
    }
    return $cells
}

extract_routed
puts $report [format "%-10s %-6s %8s %8s %8s %8s %6s %6s" step mode setup_ps failing hold_ps failing slew cap]
set misses [report_timing_table patched]
report_failing patched
if {$misses && [info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
    hold_released LOCKED
    source $::env(ROUTED_REPAIR)
    extract_routed

    global_route -start_incremental
    set hold_cells [mend_hold $eco_hold_margin]
    if {[llength $hold_cells]} {
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $build_dir/eco_hold_route.drc.rpt -droute_end_iter 64 -verbose 1
    } else {
        global_route -end_incremental
    }
    hold_released PLACED

    extract_routed
    set misses [report_timing_table repaired]
    report_failing repaired
}
puts $report "eco: $misses misses remain"
if {[llength [released_moves]]} {
    error "eco: repair moved released cells: [released_moves]"
}

# Cells that repair added take the ECO's prefix, so that every added cell
# can be named by one pattern.
set serial 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || $name in $new_names || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    incr serial
    $inst rename ${eco_prefix}_repair_$serial
}
puts $report "repair: $serial cells added"

# ----------------------------------------------------------------------------
# Fillers, checks and the ECO's files
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/final.drc.rpt
check_antennas -report_file $build_dir/final.antenna.rpt
save_checkpoint final

set chain_report [open $build_dir/scan_chains.rpt w]
puts $chain_report [format "%-10s %-6s %6s  %s" domain chain flops "first -> last"]
dict for {bit chain} [trace_chains] {
    lassign $chain clock members
    puts $chain_report [format "%-10s %-6d %6d  %s -> %s" $clock $bit [llength $members] \
        [lindex $members 0] [lindex $members end]]
}
close $chain_report

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_timing_table final
close $report
report_stage_clocks final
report_stage_timing final none
