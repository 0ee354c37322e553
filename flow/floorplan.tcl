# ============================================================================
# floorplan.tcl : die, rows, tracks, macros, pins and taps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# ----------------------------------------------------------------------------
# Cell area of the netlist
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: standard-cell area %.1f um2" $cell_area]

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------
proc make_rows {rows sites margin} {
    global platform
    initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
    source $platform/openRoad/make_tracks.tcl
}

# ----------------------------------------------------------------------------
# Port placement
# ----------------------------------------------------------------------------
# An entry is a port, a whole bus, or {bus first last} for a bit range.
proc entry_ports {entry} {
    lassign $entry name first last
    if {$first ne ""} {
        set names {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend names "$name\[$bit\]"
        }
        return $names
    }
    set ports [get_ports -quiet $name]
    if {![llength $ports]} {
        set ports [get_ports -quiet "$name\[*\]"]
    }
    if {![llength $ports]} {
        error "floorplan: no port matches $name"
    }
    set names [lmap port $ports {get_full_name $port}]
    return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
    regexp {^(.*?)(\[(\d+)\])?$} $a -> a_base -> a_bit
    regexp {^(.*?)(\[(\d+)\])?$} $b -> b_base -> b_bit
    if {$a_base ne $b_base} { return [string compare $a_base $b_base] }
    if {$a_bit eq ""} { set a_bit -1 }
    if {$b_bit eq ""} { set b_bit -1 }
    return [expr {$a_bit - $b_bit}]
}

# Places names from x_start onwards (step may be negative) on one edge.
proc place_row {names edge x_start step} {
    global pin_layer die_height
    set track_offset 0.012
    set track_pitch  0.048
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    set x $x_start
    foreach name $names {
        set snapped [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $snapped $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc pin_pitch {count span} {
    global pin_pitch_min pin_pitch_max
    set pitch [expr {floor($span / $count / 0.048) * 0.048}]
    if {$pitch > $pin_pitch_max} { set pitch $pin_pitch_max }
    if {$pitch < $pin_pitch_min} {
        error [format "floorplan: %d pins do not fit in %.1f um" $count $span]
    }
    return $pitch
}

# ----------------------------------------------------------------------------
# Level floorplan
# ----------------------------------------------------------------------------
source $flow_dir/floorplan_$level.tcl

# ----------------------------------------------------------------------------
# Taps and routing layers
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y

set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "floorplan: core %.2f x %.2f um, starting utilization %.1f %%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

save_checkpoint 1_floorplan
