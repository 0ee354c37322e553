# ============================================================================
# load.tcl : libraries, checkpoints and reports shared by every stage
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

source $flow_dir/$level.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
proc read_physical {} {
    global platform level
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$level eq "lmon"} {
        read_lef $platform/lef/fakeram_256x64.lef
        read_lef $::env(BLOCK_LEF)
    }
}

# ----------------------------------------------------------------------------
# Timing views of one corner
# ----------------------------------------------------------------------------
# Layout runs at SS (0.63 V, 100 C). The partition's timing views are
# written one corner at a time, named by CORNER.
set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]

proc read_timing {} {
    global lib_dir level corner
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    if {$level eq "lmon"} {
        read_liberty $lib_dir/fakeram_256x64.lib
        read_liberty [block_view [string tolower $corner]]
    }

    # The x1p and xp cells crowd their pins on one track, and DFFHQx4
    # has no scan twin.
    set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DHL* DLL*}
}

# ----------------------------------------------------------------------------
# Timing views of both corners
# ----------------------------------------------------------------------------
# From the clock tree on, repair times setup and hold at SS and FF in one
# session. The SRAM has a typical view only, which serves both corners.
set scene_corners {slow SS fast FF}

proc read_timing_corners {} {
    global level scene_corners
    define_corners {*}[dict keys $scene_corners]
    dict for {scene view} $scene_corners {
        foreach file [corner_libraries $view] {
            read_liberty -corner $scene $file
        }
    }
    set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DHL* DLL*}
}

# The Liberty files of one corner, standard cells first.
proc corner_libraries {view} {
    global lib_dir level
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${view}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${view}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${view}_nldm_211120.lib.gz
    }
    if {$level eq "lmon"} {
        lappend files $lib_dir/fakeram_256x64.lib [block_view [string tolower $view]]
    }
    return $files
}

# Mean insertion of a clock behind the partition's pin at a corner, which
# the partition's view sessions write beside its views.
proc block_insertion {clock view mode} {
    set path [file join [file dirname $::env(BLOCK_LIB)] lmon_port_$view.$mode.insertion]
    if {[catch {open $path} file]} {
        error "load: no partition insertion file $path"
    }
    set figures [read $file]
    close $file
    foreach {name value} $figures {
        if {$name eq $clock} {
            return $value
        }
    }
    error "load: no $clock insertion in $path"
}

# The partition's timing view of one corner, beside the slow one.
proc block_view {view} {
    set path [file join [file dirname $::env(BLOCK_LIB)] lmon_port_$view.lib]
    if {![file exists $path]} {
        error "load: no partition timing view $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Region membership of new cells
# ----------------------------------------------------------------------------
# Tree, repair and hold buffers join no region group, so the legalizer
# would pile a lane's hold cells up along its column's upper edge. A new
# buffer or delay cell joins the group of the cells that it drives or is
# driven by, where all of those that have a group share one and the rest
# are ports, buffers or delay cells. Repeated, this takes in whole chains.
proc adopt_new_cells {} {
    set block [ord::get_db_block]
    if {![llength [$block getGroups]]} return
    set adopted 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
            set master [[$inst getMaster] getName]
            if {![string match {BUF*} $master] && ![string match {HB*} $master]} continue
            set groups {}
            set free 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    set group [$neighbour getGroup]
                    if {$group ne "NULL"} {
                        dict set groups $group 1
                    } elseif {![string match {BUF*} [[$neighbour getMaster] getName]]
                              && ![string match {HB*} [[$neighbour getMaster] getName]]} {
                        set free 0
                    }
                }
            }
            if {$free && [dict size $groups] == 1} {
                [lindex [dict keys $groups] 0] addInst $inst
                incr joined
            }
        }
        incr adopted $joined
        if {!$joined} break
    }
    puts "adopt_new_cells: $adopted cells joined a region group"
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The HB delay cells are barred with the other xp cells, but a lane input
# needs about 190 ps of delay, which costs three to four times as many
# buffers. They are freed for hold repair alone.
# With both modes loaded, setup_margin is the setup slack of every mode
# that the hold cells must leave in hand. Where the router can be told to
# pad only the ends that miss the margin, a hook named by HOLD_REPAIR runs
# the repair in its place.
proc repair_hold {margin {setup_margin 0}} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    if {[info exists ::env(HOLD_REPAIR)] && $::env(HOLD_REPAIR) ne ""} {
        source $::env(HOLD_REPAIR)
    } else {
        repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    }
    set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# Clock wires are estimated as M5, where the tree is to be built. The
# platform's clock figure has nearly three times M5's resistance. Where the
# level sets estimate_from_rules and the router can foretell extraction
# from the kit's rules, a hook named by WIRE_ESTIMATES has it do so.
proc set_wire_estimates {} {
    global platform estimate_from_rules
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists estimate_from_rules] && $estimate_from_rules
        && [info exists ::env(WIRE_ESTIMATES)] && $::env(WIRE_ESTIMATES) ne ""} {
        source $::env(WIRE_ESTIMATES)
    }
}

# Behind the tree every clock is propagated, as sign-off times it.
proc read_constraints {{modes one}} {
    if {$modes eq "both"} {
        read_modes
    } else {
        read_sdc $::env(SDC)
        propagate_clocks
        if {[string match *_func.sdc $::env(SDC)]} {
            leave_out_scan_input_checks
        }
    }
    set_wire_estimates
}

# A chain hop is the same path in both modes, below the clock mux that
# both clocks share, and the shift stages repair it against scan_clk. In
# function scan_en deselects the SI inputs, so the functional repair
# leaves their checks out rather than spend a second margin on every hop.
# Sign-off times them in both modes.
proc leave_out_scan_input_checks {} {
    set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}

proc propagate_clocks {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Both modes in one session: the functional constraints (mode func, on the
# corners' scenes) and the shift constraints (mode shift, on scenes
# shift_slow and shift_fast), so that a repair under one mode keeps the
# other's checks. The shift scenes exist before their SDC is read, since
# its port budgets are taken at the mean scan_clk arrival of the mode.
proc read_modes {} {
    global scene_corners
    read_sdc -mode func $::env(SDC)
    propagate_clocks
    leave_out_scan_input_checks
    set_mode shift
    dict for {scene view} $scene_corners {
        define_scene shift_$scene -mode shift -liberty [corner_libraries $view]
    }
    set_mode shift
    read_sdc $::env(SHIFT_SDC)
    propagate_clocks
    set_mode func
}

# ----------------------------------------------------------------------------
# Shift constraints in the flow
# ----------------------------------------------------------------------------
# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave the gated registers untimed in shift. Where
# the level sets shift_free_scan_enable, scan_en is left free and the scan
# flip-flops' own SE pins are held at 1 in its place, so that the gated
# registers are timed and the deselected D inputs are not.
# Extraction read the scan inputs' paths into the first flip-flops up to
# 15 ps faster than the global routes (signoff-10), so those paths alone
# keep scan_input_margin in hand before detailed routing: their minimum
# input delay is lowered by it for the repair, and the general margin
# covers the rest. A level that lists scan_input_ports gives the same
# margin to those inputs in place of the scan inputs alone.
# Each entry of shift_output_margins (ports, margin) lowers those outputs'
# minimum output delay by its margin at every stage, detailed routes
# included, since its cause is the reference register of the port budgets
# and not the wire estimates (see the level's settings).
proc prepare_shift_timing {{estimated 1}} {
    global shift_free_scan_enable scan_input_margin scan_input_ports shift_output_margins
    if {[info exists shift_free_scan_enable] && $shift_free_scan_enable} {
        unset_case_analysis [get_ports scan_en]
        set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
        set_case_analysis 1 [get_pins -of_objects $scan_cells -filter "name == SE"]
    }
    if {$estimated && [info exists scan_input_margin] && $scan_input_margin > 0} {
        set ports [expr {[info exists scan_input_ports] ? $scan_input_ports : {scan_in*}}]
        set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$scan_input_margin}] [get_ports $ports]
    }
    if {[info exists shift_output_margins]} {
        foreach {ports margin} $shift_output_margins {
            set_output_delay {*}[at_mean_arrival scan_clk] -min [expr {-$margin}] [get_ports $ports]
        }
    }
}

# ----------------------------------------------------------------------------
# Shift clock balance
# ----------------------------------------------------------------------------
# In shift every clock mux passes scan_clk, so a short tree, such as the
# register port's, meets the core registers with hundreds of ps of skew.
# Each entry of shift_delays (pin, registers, insertion behind them) is a
# branch of scan_clk, and gets delay cells on that pin alone until its
# registers' mean arrival reaches that of the latest branch, the last few
# picoseconds by smaller trim cells. An insertion of "view" is the
# partition's own figure at the scene's corner, less shift_partition_lag
# where the level sets it, so that the partitions' registers land that
# much after the latest branch. Parasitics come from
# placement, from the global routes, or (none) from an extraction already
# read. Shift timing is a matter of hold, so the branches are balanced at
# the fast corner. A delay cell goes in only where 1.2 of its steps are
# missing, because one HB4 at a partition pin gave 140 ps where 70 were
# asked (top-15).
# On a routed level only the new cells may move: a legalizer that moved
# routed cells left 353 opens and shorts behind it (route-16). Their nets
# are then routed incrementally.
proc place_new_cells_only {names} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
}

proc shift_late_arrival {pin scene} {
    with_output_to_variable report {report_arrival -scene $scene -digits 2 $pin}
    if {[regexp {\(scan_clk \^\) r [-\d.]+:([-\d.]+)} $report -> late]} {
        return $late
    }
    return ""
}

proc shift_mean_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set late [shift_late_arrival $pin $scene]
        if {$late ne ""} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    if {!$count} {
        error "shift balance: no scan_clk arrival at the sampled registers"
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

proc balance_shift_branches {scene {parasitics placement} {tag ""}} {
    global shift_delays shift_delay_cell shift_trim_cell shift_delay_step shift_trim_step shift_delay_max
    global shift_partition_lag
    if {![info exists shift_delays]} return
    set lag [expr {[info exists shift_partition_lag] ? $shift_partition_lag : 0.0}]
    set view [expr {[string match *fast $scene] ? "ff" : "ss"}]
    set branches {}
    set target 0.0
    foreach {delay_pin pattern insertion} $shift_delays {
        if {$insertion eq "view"} {
            set insertion [expr {[block_insertion scan_clk $view shift] - $lag}]
        }
        set domain [get_pins $pattern]
        lappend branches $delay_pin $domain $insertion
        set target [expr {max($target, [shift_mean_arrival $domain $scene] + $insertion)}]
    }
    puts [format "shift balance: latest branch at %.1f ps" $target]
    if {$parasitics eq "none"} {
        global_route -start_incremental
    }

    # A pin on the trunk, such as the core mux's scan input, is freed for the
    # insertion with its cell and net, which are held again after it.
    set cells {}
    foreach {delay_pin domain insertion} $branches {
        set held [list [get_cells -of_objects [get_pins $delay_pin]] [get_nets -of_objects [get_pins $delay_pin]]]
        unset_dont_touch $held
        for {set stage 0} {$stage < $shift_delay_max} {incr stage} {
            set mean [expr {[shift_mean_arrival $domain $scene] + $insertion}]
            if {$target - $mean >= $shift_delay_step * 1.2} {
                set delay_cell $shift_delay_cell
            } elseif {$target - $mean >= $shift_trim_step / 2.0} {
                set delay_cell $shift_trim_cell
            } else {
                break
            }
            set name shift_delay${tag}_[string map {. _ / _} $delay_pin]_$stage
            set cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $delay_pin] \
                -location [pin_location $delay_pin] -buffer_name $name -net_name $name]
            lappend cells [$cell getName]
        }
        set_dont_touch $held
        puts [format "shift balance: %s at %.1f ps after %d delay cells" $delay_pin $mean $stage]
    }
    if {![llength $cells] && $parasitics eq "none"} {
        global_route -end_incremental
    }
    if {[llength $cells]} {
        set_dont_touch [get_cells $cells]
        if {$parasitics eq "none"} {
            place_new_cells_only $cells
            global_route -end_incremental
            detailed_route -droute_end_iter 64 -verbose 0
        } else {
            detailed_placement
            estimate_parasitics -$parasitics
        }
    }
}

proc mode_scenes {mode} {
    global scene_corners
    if {$mode eq "shift"} {
        return [lmap scene [dict keys $scene_corners] {string cat shift_ $scene}]
    }
    return [dict keys $scene_corners]
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc open_checkpoint {stage {corners one} {modes one}} {
    global build_dir
    read_physical
    if {$corners eq "both"} {
        read_timing_corners
    } else {
        read_timing
    }
    read_db $build_dir/$stage.odb
    read_constraints $modes
    if {$stage ne "final"} {
        prepare_func_timing
    }
}

# ----------------------------------------------------------------------------
# Functional input margins in the layout stages
# ----------------------------------------------------------------------------
# Each entry of func_input_margins (ports, clock, late input delay of the
# constraints, margin) raises those inputs' late input delay by its margin
# in the layout stages behind the tree. Its cause is the reference register
# of the port budgets, which the flow picks before any wire is extracted,
# so the views and sign-off keep the constraints' figure.
proc prepare_func_timing {} {
    global func_input_margins
    if {![info exists func_input_margins] || ![info exists ::clock_tree_built] || !$::clock_tree_built} return
    if {![string match *_func.sdc $::env(SDC)]} return
    foreach {ports clock delay margin} $func_input_margins {
        set_input_delay {*}[at_mean_arrival $clock] -max [expr {$delay + $margin}] [get_ports $ports]
    }
}

proc save_checkpoint {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
}

# ----------------------------------------------------------------------------
# Timing report of a stage
# ----------------------------------------------------------------------------
# Slack by path group (each clock, and the set_max_delay bounds), then the
# worst paths with their logic levels, then the worst path of each group.
proc path_levels {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    expr {max(0, [dict size $cells] - 2)}
}

# Parasitics come from placement, global routes, or an extraction that the
# stage has already read (none). With both modes loaded, scenes names
# those of the mode of commands, which otherwise times its first alone.
proc report_stage_timing {stage {parasitics placement} {scenes {}}} {
    global build_dir
    set where [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
    if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
    }
    set file [open $build_dir/$stage.timing.rpt w]

    set groups [lmap clock [all_clocks] {get_name $clock}]
    lappend groups "path delay"
    puts $file [format "%-12s %10s %12s %8s %10s %12s %8s" group wns_ps tns_ps failing \
        hold_ps hold_tns_ps failing]
    foreach group $groups {
        set line [format "%-12s" $group]
        foreach side {max min} {
            set worst [find_timing_paths {*}$where -path_delay $side -path_group [list $group] -group_path_count 1]
            if {![llength $worst]} {
                append line [format " %10s %12s %8s" -- -- --]
                continue
            }
            set failing [find_timing_paths {*}$where -path_delay $side -path_group [list $group] \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set tns 0.0
            foreach path $failing {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            append line [format " %10.1f %12.1f %8d" [get_property [lindex $worst 0] slack] $tns [llength $failing]]
        }
        puts $file $line
    }

    puts $file ""
    puts $file [format "%8s %6s  %-40s %s" slack levels start end]
    foreach path [find_timing_paths {*}$where -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        puts $file [format "%8.1f %6d  %-40s %s" [get_property $path slack] [path_levels $path] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $file

    foreach group $groups {
        report_checks {*}$where -path_delay max -path_group [list $group] -fields {fanout cap slew} \
            -digits 1 >> $build_dir/$stage.timing.rpt
    }
    report_checks {*}$where -path_delay min -group_path_count 5 -fields {fanout cap slew} \
        -digits 1 >> $build_dir/$stage.timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/$stage.timing.rpt
    report_design_area >> $build_dir/$stage.timing.rpt
}

# ----------------------------------------------------------------------------
# Clock report of a stage
# ----------------------------------------------------------------------------
# Insertion from the clock port to the register clock pins, with derates,
# and skew between registers that share a path, at each corner.
proc report_stage_clocks {stage} {
    global build_dir
    set path $build_dir/$stage.clock.rpt
    set file [open $path w]
    close $file
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach clock [all_clocks] {
            report_clock_latency -clocks $clock -scenes $name -digits 1 >> $path
            report_clock_skew -setup -clocks $clock -scenes $name -digits 1 >> $path
            report_clock_skew -hold -clocks $clock -scenes $name -digits 1 >> $path
        }
    }
}
