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
        read_liberty $::env(BLOCK_LIB)
    }

    # The x1p and xp cells crowd their pins on one track, and DFFHQx4
    # has no scan twin.
    set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DHL* DLL*}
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

proc read_constraints {} {
    read_sdc $::env(SDC)
    set_wire_estimates
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc open_checkpoint {stage} {
    global build_dir
    read_physical
    read_timing
    read_db $build_dir/$stage.odb
    read_constraints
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

proc report_stage_timing {stage} {
    global build_dir
    estimate_parasitics -placement
    set file [open $build_dir/$stage.timing.rpt w]

    set groups [lmap clock [all_clocks] {get_name $clock}]
    lappend groups "path delay"
    puts $file [format "%-12s %10s %12s %8s" group wns_ps tns_ps failing]
    foreach group $groups {
        set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} continue
        set failing [find_timing_paths -path_delay max -path_group [list $group] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        puts $file [format "%-12s %10.1f %12.1f %8d" $group \
            [get_property [lindex $worst 0] slack] $tns [llength $failing]]
    }

    puts $file ""
    puts $file [format "%8s %6s  %-40s %s" slack levels start end]
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        puts $file [format "%8.1f %6d  %-40s %s" [get_property $path slack] [path_levels $path] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $file

    foreach group $groups {
        report_checks -path_delay max -path_group [list $group] -fields {fanout cap slew} \
            -digits 1 >> $build_dir/$stage.timing.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/$stage.timing.rpt
    report_design_area >> $build_dir/$stage.timing.rpt
}
