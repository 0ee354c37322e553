# ============================================================================
# clock_trunk_lmon.tcl : top core_clk trunk, partition branches, SRAMs
# ============================================================================
# Sourced by clock_tree.tcl before the tree builder runs.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {um} {
    global dbu
    expr {round($um * $dbu)}
}

proc box_center {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_net {inst_name pin_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "clock_trunk: no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        error "clock_trunk: $inst_name/$pin_name is on no net"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Band and partition pins
# ----------------------------------------------------------------------------
set die         [$block getDieArea]
set die_width   [expr {[$die dx] / double($dbu)}]
set centre_x    [expr {$die_width / 2.0}]
set band_bottom 0.0
set band_top    [expr {[$die dy] / double($dbu)}]
set partition_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $partition_master} {
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
        lappend partition_pins [$inst findITerm core_clk]
    } elseif {$master eq $sram_master} {
        set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
    }
}
set band_y [expr {($band_bottom + $band_top) / 2.0}]
puts [format "clock_trunk: band %.2f to %.2f um, trunk at %.2f um" $band_bottom $band_top $band_y]

# ----------------------------------------------------------------------------
# SRAM clock pins off the net
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, far
# from the registers' timing. Each SRAM's clock comes from a clock gate of
# its own, whose clock pin is taken off the net and fed from a tap once the
# tree is built; sram_pins pairs that pin with the SRAM's clock pin.
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm $sram_clock_pin]
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]
        || [llength [[$iterm getNet] getITerms]] != 2} {
        error "clock_trunk: [$inst getName] is not clocked by a gate of its own"
    }
    set feed [$gate findITerm CLK]
    lappend sram_pins [list $feed [get_pins [$inst getName]/$sram_clock_pin]]
    lappend sram_gates [$gate getName]
    $feed disconnect
    # The gate stands in the pin channel beside the SRAM's clock pin, at a
    # size that drives the pin's load with a sharp edge.
    set master [[ord::get_db] findMaster $sram_gate_cell]
    if {$master eq "NULL"} {
        error "clock_trunk: no cell $sram_gate_cell"
    }
    $gate swapMaster $master
    set pin_box [$iterm getBBox]
    set sram_box [$inst getBBox]
    if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
        set gate_x [expr {[$pin_box xMin] - [to_dbu $sram_gate_gap] - [$master getWidth]}]
    } else {
        set gate_x [expr {[$pin_box xMax] + [to_dbu $sram_gate_gap]}]
    }
    $gate setLocation $gate_x [expr {[$pin_box yMin] - [$master getHeight]}]
    $gate setPlacementStatus PLACED
}
detailed_placement

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Repeaters stand evenly along a path from a west or east edge pin to the
# band and along it to the centre, at most trunk_spacing apart, the last
# one at the centre.
proc trunk_places {pin_x pin_y} {
    global band_y centre_x trunk_spacing
    set vertical [expr {abs($pin_y - $band_y)}]
    set length   [expr {$vertical + abs($pin_x - $centre_x)}]
    set stages   [expr {int(ceil($length / $trunk_spacing))}]
    set down     [expr {$pin_y > $band_y ? -1 : 1}]
    set across   [expr {$centre_x > $pin_x ? 1 : -1}]
    set places {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * $stage / $stages}]
        if {$distance <= $vertical} {
            lappend places [list $pin_x [expr {$pin_y + $down * $distance}]]
        } else {
            lappend places [list [expr {$pin_x + $across * ($distance - $vertical)}] $band_y]
        }
    }
    return $places
}

set port [$block findBTerm core_clk]
lassign [box_center [$port getBBox]] pin_x pin_y
set places [trunk_places $pin_x $pin_y]
set length [expr {abs($pin_y - $band_y) + abs($pin_x - $centre_x)}]

set trunk_net [$port getNet]
set trunk_cells {}
set stage 0
foreach place $places {
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$trunk_net getName]] \
        -location $place -buffer_name core_clk_trunk_$stage -net_name core_clk_trunk_$stage]
    lappend trunk_cells [$buffer getName]
    set trunk_net [[$buffer findITerm Y] getNet]
    incr stage
}
puts "clock_trunk: $stage trunk repeaters over [format %.1f $length] um"

# ----------------------------------------------------------------------------
# Branches to the partitions and their ports' muxes
# ----------------------------------------------------------------------------
# Each partition's core_clk pin and the clock mux of that port's shadow
# logic hang on one branch buffer over the pin, with the mux beside it, so
# that the partition's outputs and the shadow registers that take them
# share the clock up to that buffer. The buffer takes its port's number as
# its exact name, which the shift stages look up. The top's own mux takes
# the trunk at the centre.
proc port_mux {partition} {
    global block
    set mux [$block findInst ${partition}_clock_mux.u_select]
    if {$mux eq "NULL"} {
        error "clock_trunk: no clock mux for $partition"
    }
    return $mux
}

# The buffer behind a port's mux, named so that the tree's own buffers and
# it are traced back to the mux alike.
proc port_drive {partition} {
    return clkbuf_[port_index $partition]_port_drive
}

proc port_index {partition} {
    if {![regexp {(\d+)$} $partition -> index]} {
        error "clock_trunk: no port number in $partition"
    }
    return $index
}

foreach iterm $partition_pins {
    set partition [[$iterm getInst] getName]
    set index [port_index $partition]
    lassign [box_center [$iterm getBBox]] x y
    set mux [port_mux $partition]
    $mux swapMaster [[ord::get_db] findMaster $port_mux_cell]
    $mux setLocation [to_dbu [expr {$x + $port_mux_offset}]] [to_dbu [expr {$band_bottom + $branch_rise}]]
    $mux setPlacementStatus PLACED
    set loads [get_pins [list $partition/core_clk [$mux getName]/A1]]
    set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $loads \
        -location [list $x [expr {$band_bottom + $branch_rise}]] \
        -buffer_name core_clk_branch_$index -net_name core_clk_branch_$index]
    $buffer rename core_clk_branch_$index
    lappend trunk_cells [$buffer getName]

    # The mux drives its port's shadow logic through a buffer of its own.
    set net [[$mux findITerm Y] getNet]
    set drive [insert_buffer -buffer_cell $port_drive_buffer -net [get_nets [$net getName]] \
        -location [list [expr {$x + $port_mux_offset}] [expr {$band_bottom + $branch_rise + 1.0}]] \
        -buffer_name [port_drive $partition] -net_name [port_drive $partition]]
    $drive rename [port_drive $partition]
    set_dont_touch [get_cells [$drive getName]]
}

# The trunk's last repeater at the centre reached the outer branch buffers,
# 166 um away, with 143 ps of slew at SS (release 1.4). Each half of the
# band therefore gets a repeater of its own, midway to its outer branch,
# which drives the branch buffers of that half.
foreach side {west east} {
    set loads {}
    set reach 0.0
    foreach iterm $partition_pins {
        set index [port_index [[$iterm getInst] getName]]
        lassign [box_center [$iterm getBBox]] x y
        if {($side eq "west") != ($x < $centre_x)} continue
        lappend loads core_clk_branch_$index/A
        set reach [expr {max($reach, abs($x - $centre_x))}]
    }
    if {![llength $loads]} continue
    set x [expr {$centre_x + ($side eq "west" ? -1 : 1) * $reach / 2.0}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $loads] \
        -location [list $x $band_y] -buffer_name core_clk_$side -net_name core_clk_$side]
    $buffer rename core_clk_$side
    lappend trunk_cells [$buffer getName]
    puts [format "clock_trunk: core_clk_%s at %.1f um drives %s" $side $x $loads]
}

set mux [$block findInst u_core_clock_mux.u_select]
$mux setLocation [to_dbu $centre_x] [to_dbu [expr {$band_y - 1.0}]]
$mux setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Scan clock trunk to the core mux
# ----------------------------------------------------------------------------
# In shift the partitions are clocked through the core_clk trunk, but the
# top's core registers through the mux's scan input, which the placement
# reached over small repair buffers from the west edge, 160 ps later at SS.
# That input gets a trunk of its own, from the port along the band.
set scan_port [$block findBTerm scan_clk]
lassign [box_center [$scan_port getBBox]] pin_x pin_y
set scan_input [$mux findITerm B1]
$scan_input disconnect
$scan_input connect [$scan_port getNet]
set stage 0
foreach place [trunk_places $pin_x $pin_y] {
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins u_core_clock_mux.u_select/B1] \
        -location $place -buffer_name scan_clk_trunk_$stage -net_name scan_clk_trunk_$stage]
    lappend trunk_cells [$buffer getName]
    incr stage
}
puts "clock_trunk: $stage scan clock repeaters to the core mux"

# ----------------------------------------------------------------------------
# Scan clock bus to the partitions
# ----------------------------------------------------------------------------
# In shift each partition's registers are clocked from its scan_clk pin.
# Left on the port net, the pins were reached over a chain of repair
# buffers, port 3 at 970 ps against 450 ps at the top's registers, and
# flat shift timing missed hold by 526 ps. The pins therefore hang on a bus
# of repeaters from the port along the foot of the band, each pin on the
# last repeater west of it, so that every pin is reached well before the
# top's registers. The shift repair then delays each pin to the others.
# Each partition's scan_clk pin shares a branch buffer with the scan input
# of its port's mux, as on core_clk.
set scan_port_net [$scan_port getNet]
set scan_pins {}
foreach iterm $partition_pins {
    set partition [[$iterm getInst] getName]
    set index [port_index $partition]
    set scan_pin [[$iterm getInst] findITerm scan_clk]
    set mux_input [[port_mux $partition] findITerm B1]
    foreach load [list $scan_pin $mux_input] {
        $load disconnect
        $load connect $scan_port_net
    }
    lassign [box_center [$scan_pin getBBox]] x y
    set buffer [insert_buffer -buffer_cell $branch_buffer \
        -load_pins [get_pins [list $partition/scan_clk [[port_mux $partition] getName]/B1]] \
        -location [list $x [expr {$band_bottom + $branch_rise}]] \
        -buffer_name scan_clk_branch_$index -net_name scan_clk_branch_$index]
    $buffer rename scan_clk_branch_$index
    lappend trunk_cells [$buffer getName]
    lappend scan_pins [list $x [$buffer getName]/A]
}
set scan_pins [lsort -real -index 0 $scan_pins]
set bus_y [expr {$band_bottom + $branch_rise}]
set bus_end [lindex $scan_pins end 0]
set repeater 0
for {set x $pin_x} {$x < $bus_end} {set x [expr {$x + $trunk_spacing}]} {
    set loads {}
    foreach entry $scan_pins {
        if {[lindex $entry 0] >= $x} {
            lappend loads [lindex $entry 1]
        }
    }
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $loads] \
        -location [list [expr {max($x, $pin_x + 2.0)}] $bus_y] \
        -buffer_name scan_clk_bus_$repeater -net_name scan_clk_bus_$repeater]
    lappend trunk_cells [$buffer getName]
    incr repeater
}

# The repair buffers that fed the pins now drive nothing.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "clock_trunk: partition scan pins on a bus of $repeater repeaters, $removed idle buffers removed"

set trunk_cells [get_cells $trunk_cells]
set_dont_touch $trunk_cells
foreach cell $trunk_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set_dont_touch [get_nets -of_objects $pin]
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------
# The top's own registers hang on the two clock muxes; behind the core mux
# each port's shadow logic has a clock gate, whose output is listed too.
set clock_nets [list [pin_net u_core_clock_mux.u_select Y] [pin_net u_reg_clock_mux.u_select Y]]
foreach iterm $partition_pins {
    lappend clock_nets [[[$block findInst [port_drive [[$iterm getInst] getName]]] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gates} {
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}
set clock_nets [lmap net $clock_nets {get_nets [$net getName]}]

# ----------------------------------------------------------------------------
# Gates and SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# The builder does not balance the gated branches of listed nets, and a
# gate left on a leaf clocks its registers a whole gated tree late. Each
# clock gate is therefore moved to the tree net whose arrival, plus the
# wire to it, is nearest the mean register arrival less the gate's own
# branch, and each SRAM clock pin to the net nearest the mean itself.
proc late_arrival {pin} {
    with_output_to_variable report {report_arrival -scene slow -digits 2 $pin}
    if {![regexp {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $report -> late]} {
        error "clock_trunk: no core_clk arrival at [get_full_name $pin]"
    }
    return $late
}

proc first_register_pin {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && ![string match clkbuf* [$inst getName]]} {
            return [get_pins [$inst getName]/CLK]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
            return [first_register_pin [[$inst findITerm Y] getNet]]
        }
    }
    error "clock_trunk: net [$net getName] reaches no register"
}

# Only tree buffers within reach are taken, so that no driver gets a far
# load; where none is that near, the nearest one is.
proc nearest_arrival_at {x y target candidates reach {taken {}}} {
    global wire_delay_per_um
    set best ""
    set best_error 1e9
    set nearest ""
    set nearest_distance 1e9
    foreach {net arrival place} $candidates {
        if {$net in $taken} continue
        lassign $place net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $net
        }
        if {$distance > $reach} continue
        set error [expr {abs($arrival + $wire_delay_per_um * $distance - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    return [expr {$best eq "" ? $nearest : $best}]
}

# The one net below the mux spans the die, and a gate at its far end saw
# 169 to 218 ps of clock slew at SS on release 1.1 (the rest of the tree
# 76 ps at most). Repeaters, evenly spaced on the straight line from the
# net's driver, cut each gate's wire into pieces of gate_wire_reach at most.
proc repeat_gate_wire {insts net {pin CLK}} {
    global gate_wire_reach gate_repeater
    set inst [lindex $insts 0]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "clock_trunk: net [$net getName] has no driver"
    }
    lassign [box_center [$driver getBBox]] from_x from_y
    lassign [box_center [$inst getBBox]] to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil($distance / $gate_wire_reach)) - 1}]
    set load [get_pins [lmap gate $insts {string cat [$gate getName] / $pin}]]
    # Escaped brackets of a gate's name broke the parasitics file's names.
    regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ base
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / ($count + 1)}]
        set place [list [expr {$to_x + ($from_x - $to_x) * $share}] [expr {$to_y + ($from_y - $to_y) * $share}]]
        set name ${base}_clock_repeater_$index
        set buffer [insert_buffer -buffer_cell $gate_repeater -load_pins $load -location $place \
            -buffer_name $name -net_name $name]
        set load [get_pins [$buffer getName]/A]
    }
    puts [format "clock_trunk: %s %.1f um from %s, %d repeaters" [$inst getName] $distance [$driver getName] $count]
}

# A tree buffer that fed a moved gate alone drives nothing afterwards. It
# goes, and later gates must not pick its net.
proc move_gate {inst net root candidates_name removed_name} {
    upvar $candidates_name candidates $removed_name removed_nets
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    if {[llength [$old_net getITerms]] != 1 || [llength [$old_net getBTerms]]} return
    set idle [[lindex [$old_net getITerms] 0] getInst]
    if {![string match clkbuf* [$idle getName]]} return
    puts "clock_trunk: [$idle getName] removed, it fed [$inst getName] alone"
    odb::dbInst_destroy $idle
    odb::dbNet_destroy $old_net
    lappend removed_nets $old_net
    set kept {}
    foreach {candidate arrival place} [dict get $candidates $root] {
        if {$candidate ne $old_net} {
            lappend kept $candidate $arrival $place
        }
    }
    dict set candidates $root $kept
}

proc attach_after_tree {} {
    global block sram_pins sram_gates sram_channel_span sram_wire_lead clock_root_buffer wire_delay_per_um
    global gate_tap_span gate_tap_window gate_tap_delay gate_repeater
    global partition_insertion branch_delay_cell branch_delay_step branch_delay_max
    global branch_wire_lead clock_gate_cell partition_pins partition_gate_lead
    set tapped {}
    estimate_parasitics -placement
    # Tree nets below each core mux and their arrivals; a mux itself is a
    # weak driver and takes no more loads, nor does the buffer behind a
    # port's mux.
    set candidates {}
    set leaf_arrivals {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] || [string match *_port_drive [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set root [tree_root $net]
        if {![string match *_clock_mux.u_select $root] || $root eq "u_reg_clock_mux.u_select"} continue
        set arrival [late_arrival [get_pins [$inst getName]/Y]]
        dict lappend candidates $root $net $arrival [box_center [$inst getBBox]]
        if {[string match clkbuf_leaf* [$inst getName]]} {
            dict lappend leaf_arrivals $root [late_arrival [first_register_pin $net]]
        }
    }
    set means {}
    dict for {root arrivals} $leaf_arrivals {
        dict set means $root [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "clock_trunk: mean register arrival below %s %.1f ps at SS" $root [dict get $means $root]]
    }
    if {![dict exists $means u_core_clock_mux.u_select]} {
        error "clock_trunk: the core tree has no leaf buffers"
    }
    set mean [dict get $means u_core_clock_mux.u_select]
    set removed_nets {}
    set core_gates {}

    set gates [lmap inst [$block getInsts] {
        expr {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gates
              ? $inst : [continue]}
    }]
    foreach inst $gates {
        set clock_pin [$inst findITerm CLK]
        set root [tree_root [$clock_pin getNet]]
        if {![dict exists $candidates $root]} continue
        if {[info exists clock_gate_cell] && [[$inst getMaster] getName] ne $clock_gate_cell} {
            set master [[ord::get_db] findMaster $clock_gate_cell]
            if {$master eq "NULL"} {
                error "clock_trunk: no cell $clock_gate_cell"
            }
            puts "clock_trunk: [$inst getName] from [[$inst getMaster] getName] to $clock_gate_cell"
            $inst swapMaster $master
        }
        set branch [expr {[late_arrival [first_register_pin [[$inst findITerm GCLK] getNet]]] \
                          - [late_arrival [get_pins [$inst getName]/CLK]]}]
        # The gates on the core tree are tapped in groups below. A port's
        # gate takes its mux's output itself, ahead of that port's tree,
        # since its own branch is longer than the tree.
        if {$root eq "u_core_clock_mux.u_select"} {
            lappend core_gates [list $inst $branch]
            continue
        }
        regexp {^(u_port\d+)_clock_mux} $root -> partition
        set net [[[$block findInst [port_drive $partition]] findITerm Y] getNet]
        move_gate $inst $net $root candidates removed_nets
        puts [format "clock_trunk: %s (branch %.1f ps) on %s" [$inst getName] $branch [$net getName]]
        repeat_gate_wire $inst $net
    }

    # Hung on the nearest leaf, the gates of the counters, trace FIFOs and
    # stamps clocked their registers 50 to 185 ps after the mean, and the
    # top's hold cells tripled (top-50). Gates that lie near each other and
    # have branches of about the same depth therefore share a tap buffer,
    # driven from the tree net whose arrival, plus the wire, the tap and
    # the branch, comes nearest the mean.
    set tap_index 0
    while {[llength $core_gates]} {
        lassign [lindex $core_gates 0] seed seed_branch
        lassign [box_center [$seed getBBox]] seed_x seed_y
        set group {}
        set rest {}
        foreach entry $core_gates {
            lassign $entry inst branch
            lassign [box_center [$inst getBBox]] x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $gate_tap_span
                && abs($branch - $seed_branch) <= $gate_tap_window} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set core_gates $rest

        set sum_x 0.0
        set sum_y 0.0
        set sum_branch 0.0
        foreach entry $group {
            lassign $entry inst branch
            lassign [box_center [$inst getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set sum_branch [expr {$sum_branch + $branch}]
        }
        set count [llength $group]
        set tap_x [expr {$sum_x / $count}]
        set tap_y [expr {$sum_y / $count}]
        set branch [expr {$sum_branch / $count}]
        set root u_core_clock_mux.u_select
        set net [nearest_arrival_at $tap_x $tap_y [expr {$mean - $branch - $gate_tap_delay}] \
            [dict get $candidates $root] 1e9]
        foreach entry $group {
            move_gate [lindex $entry 0] $net $root candidates removed_nets
        }
        set name gate_tap_$tap_index
        set tap [insert_buffer -buffer_cell $gate_repeater \
            -load_pins [get_pins [lmap entry $group {string cat [[lindex $entry 0] getName] /CLK}]] \
            -location [list $tap_x $tap_y] -buffer_name $name -net_name $name]
        incr tap_index
        lappend tapped $net
        foreach {candidate arrival place} [dict get $candidates $root] {
            if {$candidate ne $net} continue
            lassign $place net_x net_y
            set due [expr {$arrival + $wire_delay_per_um * (abs($net_x - $tap_x) + abs($net_y - $tap_y))
                           + $gate_tap_delay + $branch}]
        }
        puts [format "clock_trunk: %s drives %d gates from %s, registers due at %.1f ps, mean %.1f ps" \
            [$tap getName] $count [$net getName] $due $mean]
        repeat_gate_wire $tap $net A
    }

    # SRAM gates, a tap for each pin channel
    # Hung on their port's tree root, gates 59 to 126 um from its driver
    # gave its sinks up to 104 ps of clock slew at SS (top-62), and a leaf
    # that drove four SRAM clock pins gave the register on it 122 ps at TT
    # (signoff-9). The gates of each pin channel therefore take a tap buffer
    # of their own, beside the buffer behind their port's mux, whose wire
    # to them is repeated at gate_wire_reach.
    set channels {}
    set gate_sram {}
    foreach entry $sram_pins {
        lassign $entry iterm sram_pin
        set gate [$iterm getInst]
        dict set gate_sram [$gate getName] $sram_pin
        if {![regexp {^(u_port\d+)_shadow} [$gate getName] -> partition]} {
            error "clock_trunk: no port for [$gate getName]"
        }
        lassign [box_center [$gate getBBox]] x y
        set found 0
        dict for {key members} $channels {
            lassign $key channel_port channel_x channel_y
            if {$channel_port eq $partition && abs($x - $channel_x) + abs($y - $channel_y) <= $sram_channel_span} {
                dict lappend channels $key $gate
                set found 1
                break
            }
        }
        if {!$found} {
            dict set channels [list $partition $x $y] [list $gate]
        }
    }
    set tap_index 0
    set taps {}
    dict for {key gates} $channels {
        set partition [lindex $key 0]
        set drive [$block findInst [port_drive $partition]]
        set drive_net [[$drive findITerm Y] getNet]
        foreach gate $gates {
            [$gate findITerm CLK] connect $drive_net
        }
        set name sram_gate_tap_$tap_index
        incr tap_index
        set tap [insert_buffer -buffer_cell $gate_repeater \
            -load_pins [get_pins [lmap gate $gates {string cat [$gate getName] /CLK}]] \
            -location [box_center [$drive getBBox]] -buffer_name $name -net_name $name]
        repeat_gate_wire $gates [[$tap findITerm Y] getNet]
        lappend taps [$tap getName] $partition [lmap gate $gates {dict get $gate_sram [$gate getName]}]
    }

    # Tap delays
    # Aimed at their port's mean on these estimates, the SRAM clocks came
    # 43 ps earlier against the registers on extracted wires, and the
    # earliest set core_clk skew across the hierarchy at 103.3 ps (top-64).
    # Each tap is delayed until its SRAMs come sram_wire_lead after the
    # port's mean.
    estimate_parasitics -placement
    foreach {tap partition pins} $taps {
        set target [expr {[dict get $means [[port_mux $partition] getName]] + $sram_wire_lead}]
        for {set stage 0} {$stage < $branch_delay_max} {incr stage} {
            set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
            if {$arrival + $branch_delay_step / 2.0 >= $target} break
            set name ${tap}_delay_$stage
            set cell [insert_buffer -buffer_cell $branch_delay_cell -load_pins [get_pins $tap/A] \
                -buffer_name $name -net_name $name]
            set_dont_touch [get_cells [$cell getName]]
            estimate_parasitics -placement
        }
        puts [format "clock_trunk: %s SRAM clocks at %.1f ps after %d delay stages, port mean %.1f ps" \
            $tap $arrival $stage [expr {$target - $sram_wire_lead}]]
    }

    # Each partition's pin is delayed behind its branch buffer until its
    # registers come partition_gate_lead after its port's gated shadow
    # registers, which capture its flit_data outputs.
    estimate_parasitics -placement
    if {$partition_insertion eq "view"} {
        set partition_insertion [block_insertion core_clk ss func]
    }
    foreach iterm $partition_pins {
        set partition [[$iterm getInst] getName]
        set gated [get_pins -quiet ${partition}_shadow.flit_hold*/CLK]
        if {![llength $gated]} {
            error "clock_trunk: $partition has no gated shadow registers"
        }
        set sampled {}
        set index 0
        foreach pin $gated {
            if {[incr index] % 16 == 0} {
                lappend sampled $pin
            }
        }
        set load [get_pins $partition/core_clk]
        set held [get_nets -of_objects $load]
        unset_dont_touch $held
        set delay_cells {}
        for {set stage 0} {$stage < $branch_delay_max} {incr stage} {
            set gated_mean [expr {[tcl::mathop::+ {*}[lmap pin $sampled {late_arrival $pin}]] / [llength $sampled]}]
            set registers [expr {[late_arrival [get_pins $partition/core_clk]] + $partition_insertion}]
            if {$registers + $branch_delay_step / 2.0 >= $gated_mean + $partition_gate_lead} break
            set name core_clk_${partition}_delay_$stage
            set cell [insert_buffer -buffer_cell $branch_delay_cell -load_pins $load \
                -buffer_name $name -net_name $name]
            lappend delay_cells [$cell getName]
            set load [get_pins [$cell getName]/A]
            estimate_parasitics -placement
        }
        set_dont_touch $held
        if {[llength $delay_cells]} {
            set_dont_touch [get_cells $delay_cells]
        }
        puts [format "clock_trunk: %s registers at %.1f ps after %d delay stages, gated shadow registers at %.1f ps" \
            $partition $registers $stage $gated_mean]
    }

    # The partitions' registers sit partition_insertion behind their pins
    # (SS, late). Tapped straight off the trunk they came 55 ps before the
    # top's registers, and core_clk skew across the hierarchy was 108 ps, so
    # each branch is delayed until that sum reaches the top's mean, plus the
    # lead that the long branch wires gain on extraction.
    estimate_parasitics -placement
    if {$partition_insertion eq "view"} {
        set partition_insertion [block_insertion core_clk ss func]
    }
    foreach branch [lsort [lmap cell [get_cells core_clk_branch_*] {get_full_name $cell}]] {
        set output [[[$block findInst $branch] findITerm Y] getNet]
        set pins {}
        set index [string range $branch [string length core_clk_branch_] end]
        set pins [get_pins u_port$index/core_clk]
        set held [list [get_cells $branch] [get_nets -of_objects [get_pins $branch/A]]]
        unset_dont_touch $held
        for {set stage 0} {$stage < $branch_delay_max} {incr stage} {
            set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
            if {$arrival + $partition_insertion + $branch_delay_step / 2.0 >= $mean + $branch_wire_lead} break
            set name ${branch}_delay_$stage
            set cell [insert_buffer -buffer_cell $branch_delay_cell -load_pins [get_pins $branch/A] \
                -buffer_name $name -net_name $name]
            set_dont_touch [get_cells [$cell getName]]
            estimate_parasitics -placement
        }
        set_dont_touch $held
        puts [format "clock_trunk: %s pins at %.1f ps after %d delay stages, registers at %.1f ps" \
            $branch $arrival $stage [expr {$arrival + $partition_insertion}]]
    }

    # A tapped net drives more wire than the builder sized it for: a BUFx4
    # leaf with three SRAM pins reached a slew of 224 ps. Its driver takes
    # the root buffer's size.
    set strong [[ord::get_db] findMaster $clock_root_buffer]
    foreach net [lsort -unique $tapped] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] swapMaster $strong
            }
        }
    }
}

# The cell at the head of a run of tree buffers.
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}
