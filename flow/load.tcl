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
# that the hold cells must leave in hand.
proc repair_hold {margin {setup_margin 0}} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# Clock wires are estimated as M5, where the tree is to be built. The
# platform's clock figure has nearly three times M5's resistance.
proc set_wire_estimates {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Behind the tree every clock is propagated, as sign-off times it.
proc read_constraints {{modes one}} {
    if {$modes eq "both"} {
        read_modes
    } else {
        read_sdc $::env(SDC)
        propagate_clocks
    }
    set_wire_estimates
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
    set_mode shift
    dict for {scene view} $scene_corners {
        define_scene shift_$scene -mode shift -liberty [corner_libraries $view]
    }
    set_mode shift
    read_sdc $::env(SHIFT_SDC)
    propagate_clocks
    set_mode func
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
