# ============================================================================
# floorplan_lmon.tcl : top die, partition row, SRAM row and pins
# ============================================================================

proc master_size {name} {
    global dbu
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no LEF master $name"
    }
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc find_instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no instance $name"
    }
    return $inst
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# The partition row sets the width unless the SRAM row is wider: four
# SRAMs above each partition as two facing pairs, and a gap at the centre
# for the trace pins. The band between the rows holds the top's own cells.
lassign [master_size $partition_master] part_width part_height
lassign [master_size $sram_master] sram_width sram_height

set pair_width  [expr {2 * $sram_width + $sram_pin_channel}]
set pair_pitch  [expr {max($part_width / 2.0, $pair_width + $sram_pair_gap)}]
set trace_count 0
foreach entry $trace_pins {
    incr trace_count [llength [entry_ports $entry]]
}
set trace_gap   [expr {$trace_count * $pin_pitch_min + 2 * $sram_pair_gap}]

set part_row    [expr {4 * $part_width + 3 * $partition_channel}]
set sram_row    [expr {8 * $pair_pitch - $sram_pair_gap + $trace_gap}]
set die_width   [snap [expr {max($part_row, $sram_row) + 2 * $side_margin}] 0.216]

set core_width  [expr {$die_width - 2 * $core_margin}]
set band_height [expr {max($band_min_height, $outline_cell_area / $band_utilization / $core_width)}]
set die_height  [snap [expr {$south_margin + $part_height + $band_height + $sram_height + $north_margin}] 0.27]

set macro_area  [expr {4 * $part_width * $part_height + 16 * $sram_width * $sram_height}]

puts [format "floorplan: die %.2f x %.2f um (%.2f:1), band %.1f um, trace gap %.1f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $band_height $trace_gap]

set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set rows  [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
make_rows $rows $sites $core_margin

set die         [$block getDieArea]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Partitions: one row on the south edge in port order
# ----------------------------------------------------------------------------
set part_x0 [expr {($die_width - $part_row) / 2.0}]
for {set port 0} {$port < 4} {incr port} {
    set x [snap [expr {$part_x0 + $port * ($part_width + $partition_channel)}] 0.054]
    set name [format $partition_cells $port]
    place_macro -macro_name $name -location [list $x $south_margin] -orientation R0 -exact
    [find_instance $name] setPlacementStatus FIRM
    set part_center($port) [expr {$x + $part_width / 2.0}]
    set part_left($port)   $x
}

# ----------------------------------------------------------------------------
# SRAMs: one row on the north edge, facing pairs above their partition
# ----------------------------------------------------------------------------
# Each pair aims at a quarter point of its partition. Pairs are then moved
# apart to pair_pitch, and out of the trace gap at the centre, working out
# from the centre on each side. In a pair the left SRAM is mirrored (MY),
# so that both pin edges face the shared channel.
set sram_y [snap [expr {$die_height - $north_margin - $sram_height}] 0.27]
set centre [expr {$die_width / 2.0}]
set pair_step [expr {$pair_width + $sram_pair_gap}]
set aims {}
for {set port 0} {$port < 4} {incr port} {
    lappend aims [expr {$part_center($port) - $part_width / 4.0}] [expr {$part_center($port) + $part_width / 4.0}]
}
set limit [expr {$centre - $trace_gap / 2.0 - $pair_width / 2.0}]
for {set index 3} {$index >= 0} {incr index -1} {
    set limit [expr {min([lindex $aims $index], $limit)}]
    lset aims $index $limit
    set limit [expr {$limit - $pair_step}]
}
set limit [expr {$centre + $trace_gap / 2.0 + $pair_width / 2.0}]
for {set index 4} {$index < 8} {incr index} {
    set limit [expr {max([lindex $aims $index], $limit)}]
    lset aims $index $limit
    set limit [expr {$limit + $pair_step}]
}
if {[lindex $aims 0] - $pair_width / 2.0 < $core_margin || [lindex $aims 7] + $pair_width / 2.0 > $die_width - $core_margin} {
    error "floorplan: the SRAM row does not fit in the die"
}

for {set index 0} {$index < 8} {incr index} {
    set port [expr {$index / 2}]
    set pair [expr {$index % 2}]
    set left_x  [snap [expr {[lindex $aims $index] - $pair_width / 2.0}] 0.054]
    set right_x [snap [expr {$left_x + $sram_width + $sram_pin_channel}] 0.054]
    set left  [format $sram_cells $port [expr {2 * $pair}]]
    set right [format $sram_cells $port [expr {2 * $pair + 1}]]
    place_macro -macro_name $left  -location [list $left_x $sram_y]  -orientation MY
    place_macro -macro_name $right -location [list $right_x $sram_y] -orientation R0
    foreach name [list $left $right] {
        [find_instance $name] setPlacementStatus FIRM
    }

    # The pin channel is for the SRAMs' wires and their buffers only.
    set channel [odb::dbBlockage_create $block \
        [expr {round(($left_x + $sram_width) * $dbu)}] [expr {round($sram_y * $dbu)}] \
        [expr {round($right_x * $dbu)}] [expr {round(($sram_y + $sram_height) * $dbu)}]]
    $channel setSoft
}

# ----------------------------------------------------------------------------
# South pins: each lane under its own partition pin
# ----------------------------------------------------------------------------
for {set port 0} {$port < 4} {incr port} {
    set inst [find_instance [format $partition_cells $port]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match rx_* $pin]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_row [list "p${port}_$pin"] south $x 0
    }
}

# ----------------------------------------------------------------------------
# North pins: trace at the centre, core clock at the northeast corner
# ----------------------------------------------------------------------------
set names {}
foreach entry $trace_pins {
    lappend names {*}[entry_ports $entry]
}
set pitch [pin_pitch [llength $names] [expr {$trace_gap - 2 * $sram_pair_gap}]]
place_row $names north [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}] $pitch

set x [expr {$die_width - $side_margin}]
foreach name [lreverse $corner_pins] {
    place_row [list $name] north $x 0
    set x [expr {$x - $pin_pitch_max}]
}

# ----------------------------------------------------------------------------
# West pins: register port and test ports over the band and SRAM row
# ----------------------------------------------------------------------------
set names {}
foreach entry $west_pins {
    lappend names {*}[entry_ports $entry]
}
set y0 [expr {$south_margin + $part_height + 2.0}]
set y1 [expr {$die_height - $north_margin - 2.0}]
set pitch [pin_pitch [llength $names] [expr {$y1 - $y0}]]
set y [expr {$y1 - $pitch * ([llength $names] - 1)}]
foreach name $names {
    set snapped [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $snapped] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
