# ============================================================================
# floorplan_lmon_port.tcl : partition outline, lane columns and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized from the frozen netlist's area at the starting
# utilization, wider than tall so that eight lane columns fit along the
# south edge.
set core_width  [expr {sqrt($outline_cell_area / $core_utilization / $core_aspect)}]
set sites       [expr {int(ceil($core_width / $site_width / $lane_count)) * $lane_count}]
set rows        [expr {int(ceil($outline_cell_area / $core_utilization / ($sites * $site_width) / $row_height))}]
set macro_halo_x 0
set macro_halo_y 0
set macro_area  0.0

make_rows $rows $sites $core_margin

set die         [$block getDieArea]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set core        [$block getCoreArea]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_y0     [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set column      [expr {$core_width / $lane_count}]

# ----------------------------------------------------------------------------
# Lane members
# ----------------------------------------------------------------------------
# The netlist is flat, so only a lane's registers and clock cells carry its
# name. The unnamed logic between them (aligner, buffer read multiplexers)
# is taken in pass by pass: a cell joins a lane where all of its grouped
# neighbours are in that lane and they are at least as many as its
# ungrouped ones. Wide nets (clocks, resets, scan enable) are not followed.
proc area_um2 {inst} {
    global dbu
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

array set lane_of {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set pattern [format $lane_cells $lane]
    set named 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set lane_of($inst) $lane
            incr named
        }
    }
    if {!$named} {
        error "floorplan: no instance matches $pattern"
    }
}

for {set pass 0} {$pass < $lane_growth_passes} {incr pass} {
    set joined {}
    foreach inst [$block getInsts] {
        if {[info exists lane_of($inst)] || [[$inst getMaster] isBlock]} continue
        set lanes {}
        set free 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set terms [$net getITerms]
            if {[llength $terms] > $lane_growth_fanout} continue
            foreach other $terms {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[info exists lane_of($neighbour)]} {
                    dict incr lanes $lane_of($neighbour)
                } else {
                    incr free
                }
            }
        }
        if {[dict size $lanes] == 1 && [lindex [dict values $lanes] 0] >= $free} {
            lappend joined $inst [lindex [dict keys $lanes] 0]
        }
    }
    foreach {inst lane} $joined {
        set lane_of($inst) $lane
    }
    if {![llength $joined]} break
}

# ----------------------------------------------------------------------------
# Lane columns
# ----------------------------------------------------------------------------
# Each lane's cells stay in a column above its own pin group, tall enough
# for them at lane_density.
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set members {}
    set lane_area 0.0
    foreach {inst owner} [array get lane_of] {
        if {$owner != $lane} continue
        lappend members $inst
        set lane_area [expr {$lane_area + [area_um2 $inst]}]
    }
    set width  [expr {$column - $lane_gap}]
    set height [expr {max($lane_min_height, $lane_area / $lane_density / $width)}]
    set height [expr {min($height, $lane_max_share * $core_height)}]
    set x0 [expr {$core_x0 + $lane * $column + $lane_gap / 2}]
    set y0 $core_y0
    set region [odb::dbRegion_create $block lane$lane]
    odb::dbBox_create $region \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($x0 + $width) * $dbu)}] [expr {round(($y0 + $height) * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: lane %d column %.2f x %.2f um, %d cells, %.1f um2" \
        $lane $width $height [llength $members] $lane_area]
}

# ----------------------------------------------------------------------------
# South pins: one group per lane, under its column
# ----------------------------------------------------------------------------
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set names [concat \
        [entry_ports [list rx_data_$lane 0 15]] \
        [entry_ports rx_sync_$lane] \
        rx_clk_$lane rx_rst_n_$lane \
        [entry_ports [list rx_data_$lane 16 31]]]
    set pitch [pin_pitch [llength $names] [expr {$column - 2 * $lane_gap}]]
    set center [expr {$core_x0 + ($lane + 0.5) * $column}]
    set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
    place_row $names south $start $pitch
}

# ----------------------------------------------------------------------------
# North pins: core_clk at the centre, the interface spread both ways
# ----------------------------------------------------------------------------
set anchor [lsearch -exact $north_pins core_clk]
set west {}
foreach entry [lrange $north_pins 0 [expr {$anchor - 1}]] {
    lappend west {*}[entry_ports $entry]
}
set east {}
foreach entry [lrange $north_pins [expr {$anchor + 1}] end] {
    lappend east {*}[entry_ports $entry]
}
set half  [expr {$die_width / 2.0}]
set count [expr {max([llength $west], [llength $east]) + 1}]
set pitch [pin_pitch $count [expr {$half - 2 * $core_margin}]]
place_row [list core_clk] north $half 0
place_row [lreverse $west] north [expr {$half - $pitch}] [expr {-$pitch}]
place_row $east north [expr {$half + $pitch}] $pitch
