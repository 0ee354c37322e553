# ============================================================================
# eco_match_filter.tcl : match filter ECO on the released top
# ============================================================================
# The released top's routed database takes on the resynthesized netlist of
# the patched RTL. Only the fan-in cones of the changed registers are
# copied (eco_cones.py writes them), a cone gate that the database already
# holds with the same inputs is reused, and the old cones' dead gates go.
# No released cell moves. The result is written to the ECO's own folder.

source [file join [file dirname [info script]] load.tcl]

set released_dir $::env(RELEASED_DIR)
set cone_file    $::env(CONE_FILE)
set eco_prefix   eco_mf

# Rounds of the placement of new gates between their drivers and loads
set eco_place_rounds 40

# Port buffer of an input that the release left unread, as the flow's own
set eco_input_buffer BUFx2_ASAP7_75t_L

set ::clock_tree_built 1
read_physical
read_timing_corners
read_db $released_dir/final.odb
read_constraints both
set_mode shift
prepare_shift_timing 0
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report [open $build_dir/eco_edit.rpt w]

source $cone_file

# ----------------------------------------------------------------------------
# Timing of the released top
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] eco_common.tcl]

read_spef $released_dir/final.spef
puts $report [format "%-10s %-6s %8s %8s %8s %8s %6s %6s" step mode setup_ps failing hold_ps failing slew cap]
report_timing_table released

# ----------------------------------------------------------------------------
# Helpers on the database
# ----------------------------------------------------------------------------
# The database keeps the brackets of escaped netlist names escaped.
proc db_name {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the released database"
    }
    return $inst
}

proc pin_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Repair buffers stand between a source and some of its loads, so a net
# is compared by the net ahead of its repeaters.
proc source_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# A gate's kind: its master without drive strength and threshold.
proc gate_kind {master} {
    regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} $master {} kind
    return $kind
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each takes the scan twin of its synthesized master, the clock leaf and
# scan enable net of its released neighbour, and a place beside it.
array set scan_master {}
foreach {plain scan} $scan_flop_map {
    set scan_master($plain) $scan
}

set touched_nets {}
set new_cells {}
foreach entry $eco_neighbours {
    lassign $entry name neighbour
    lassign [lsearch -exact -inline -index 0 $eco_roots $name] - master
    if {![info exists scan_master($master)]} {
        error "eco: no scan twin for $master of $name"
    }
    set model [find_inst $neighbour]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master($master)] [db_name $name]]
    lassign [instance_centre $model] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach pin {CLK SE} {
        set net [[$model findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend touched_nets [$net getName]
    }
    lappend new_cells $inst
    puts $report "new register $name ([[$inst getMaster] getName]) on clock net [[[$model findITerm CLK] getNet] getName] of $neighbour"
}

# ----------------------------------------------------------------------------
# Boundary of the cones
# ----------------------------------------------------------------------------
array set mapped {}
foreach entry $eco_boundary {
    lassign $entry net kind name pin
    switch $kind {
        register -
        macro {
            set mapped($net) [pin_net [find_inst $name] $pin]
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "eco: no net on port $name"
            }
            set mapped($net) [$port getNet]
        }
    }
}

# ----------------------------------------------------------------------------
# Cone gates, reused or new
# ----------------------------------------------------------------------------
# In order from the boundary: a gate whose inputs are all known is looked
# for among the loads of its first input, by kind and by the source net of
# every input pin. Gates that repair resized or buffered still match.
proc output_pin {pins} {
    foreach {pin net} $pins {
        if {$pin in {Y QN Q H L CON SN GCLK}} {
            return [list $pin $net]
        }
    }
    error "eco: a cone gate has no output pin ($pins)"
}

# Inputs of a gate as compared: repair swaps like pins, so the inputs of
# AND, OR, XOR and AND-OR kinds count by group, in any order, and those of
# other kinds pin by pin.
proc input_signature {kind inputs} {
    if {![regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$|^(AO|OA|AOI|OAI)\d+$} $kind]} {
        return [lsort -index 0 [lmap {pin net} $inputs {list $pin $net}]]
    }
    set groups {}
    dict for {pin net} $inputs {
        regexp {^[A-Z]+} $pin letter
        dict lappend groups $letter $net
    }
    lsort [lmap group [dict values $groups] {lsort $group}]
}

proc reuse_gate {master pins} {
    global mapped
    set kind [gate_kind $master]
    lassign [output_pin $pins] out_pin
    set inputs {}
    foreach {pin net} $pins {
        if {$pin ne $out_pin} {
            dict set inputs $pin [source_net $mapped($net)]
        }
    }
    if {![dict size $inputs]} {
        return ""
    }
    set signature [input_signature $kind $inputs]
    set candidates {}
    set nets [list [lindex [dict values $inputs] 0]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend candidates $inst
            }
        }
    }
    foreach inst $candidates {
        if {[gate_kind [[$inst getMaster] getName]] ne $kind} continue
        set found {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            dict set found [[$iterm getMTerm] getName] [source_net [$iterm getNet]]
        }
        if {[input_signature $kind $found] ne $signature} continue
        set out [[$inst findITerm $out_pin] getNet]
        if {$out ne "NULL"} {
            return $out
        }
    }
    return ""
}

set pending $eco_cells
set reused 0
set created 0
set serial 0
while {[llength $pending]} {
    set waiting {}
    foreach entry $pending {
        lassign $entry name master pins
        lassign [output_pin $pins] out_pin out_net
        set ready 1
        foreach {pin net} $pins {
            if {$pin ne $out_pin && ![info exists mapped($net)]} {
                set ready 0
            }
        }
        if {!$ready} {
            lappend waiting $entry
            continue
        }
        set existing [reuse_gate $master $pins]
        if {$existing ne ""} {
            set mapped($out_net) $existing
            incr reused
            continue
        }
        incr serial
        set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}_$serial]
        set net [odb::dbNet_create $block ${eco_prefix}_net_$serial]
        [$inst findITerm $out_pin] connect $net
        foreach {pin input} $pins {
            if {$pin ne $out_pin} {
                [$inst findITerm $pin] connect $mapped($input)
                lappend touched_nets [$mapped($input) getName]
            }
        }
        set mapped($out_net) $net
        lappend touched_nets [$net getName]
        lappend new_cells $inst
        incr created
    }
    if {[llength $waiting] == [llength $pending]} {
        error "eco: [llength $waiting] cone gates have inputs that nothing drives"
    }
    set pending $waiting
}
puts $report "cone gates: $reused reused from the released database, $created new"

# ----------------------------------------------------------------------------
# Data inputs of the changed and new registers
# ----------------------------------------------------------------------------
set old_data_nets {}
foreach entry $eco_roots {
    lassign $entry name master data
    set inst [find_inst $name]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_data_nets $old
        lappend touched_nets [$old getName]
    }
    $iterm connect $mapped($data)
    lappend touched_nets [$mapped($data) getName]
}

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------
# An input that the release left unread (reg_wdata[9]) has no port buffer,
# so the new gates would load the port directly: a port whose loads are
# all new gets the buffer that the flow gives every read input, at its pin.
foreach entry $eco_boundary {
    lassign $entry - kind name
    if {$kind ne "port"} continue
    set port [$block findBTerm $name]
    set net [$port getNet]
    set new_names [lmap inst $new_cells {$inst getName}]
    set released 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] ni $new_names} {
            set released 1
        }
    }
    if {$released} continue
    set inst [odb::dbInst_create $block [$db findMaster $eco_input_buffer] ${eco_prefix}_input_[llength $new_cells]]
    set buffered [odb::dbNet_create $block ${eco_prefix}_input_net_[llength $new_cells]]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffered
    set box [$port getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    lappend touched_nets [$net getName] [$buffered getName]
    puts $report "input buffer [$inst getName] on port $name"
}

# ----------------------------------------------------------------------------
# Dead gates of the old cones
# ----------------------------------------------------------------------------
# Nets are kept by name from here, since a removed gate takes its net.
proc net_has_loads {net} {
    expr {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 || [net_driver $net] eq ""}
}

set removed {}
set dead [lmap net $old_data_nets {$net getName}]
while {[llength $dead]} {
    set net [$block findNet [lindex $dead 0]]
    set dead [lrange $dead 1 end]
    if {$net eq "NULL" || [net_has_loads $net]} continue
    set inst [[net_driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG)} $master]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend dead {*}$inputs
    lappend touched_nets {*}$inputs
}
puts $report "dead gates removed: [llength $removed]"
foreach line $removed {
    puts $report "  removed $line"
}
set touched_nets [lsort -unique [lmap name $touched_nets {
    expr {[$block findNet $name] ne "NULL" ? $name : [continue]}
}]]

# ----------------------------------------------------------------------------
# Scan stitching of the new registers
# ----------------------------------------------------------------------------
# Each new register joins the chain of the nearest scan register of its
# neighbour's domain, after that register, or ahead of it where it is the
# last of its chain, whose output reaches scan_out.
set chains [trace_chains]
foreach entry $eco_neighbours {
    lassign $entry name neighbour
    set inst [find_inst $name]
    set domain ""
    dict for {bit chain} $chains {
        if {[db_name $neighbour] in [lindex $chain 1]} {
            set domain [lindex $chain 0]
        }
    }
    if {$domain eq ""} {
        error "eco: $neighbour is on no scan chain"
    }
    lassign [instance_centre $inst] x y
    set best ""
    dict for {bit chain} $chains {
        lassign $chain clock members
        if {$clock ne $domain} continue
        foreach member $members {
            lassign [instance_centre [find_inst $member]] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $bit $member]
            }
        }
    }
    lassign $best - bit member
    set members [lindex [dict get $chains $bit] 1]
    set index [lsearch -exact $members $member]
    if {$index == [llength $members] - 1} {
        set after [find_inst $member]
        set hop [[$after findITerm SI] getNet]
        [$after findITerm SI] disconnect
        [$inst findITerm SI] connect $hop
        [$after findITerm SI] connect [pin_net $inst QN]
        set place "ahead of $member"
    } else {
        set next [find_inst [lindex $members [expr {$index + 1}]]]
        set hop [[$next findITerm SI] getNet]
        [$next findITerm SI] disconnect
        [$inst findITerm SI] connect $hop
        [$next findITerm SI] connect [pin_net $inst QN]
        set place "after $member"
    }
    lappend touched_nets [$hop getName] [[pin_net $inst QN] getName]
    set chains [trace_chains]
    puts $report "scan: $name joins chain $bit ($domain) $place"
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each gate starts at the register whose cone it feeds, and moves to the
# mean of the places that pull it: for each input the nearest driver of its
# net's repeater tree, and the centre of the loads of its output. Rounds of
# this let the gates settle between their released drivers and loads, and
# each input then takes the tap of its tree nearest to its gate, so that a
# gate in a port does not reach back to the root of a net buffered across
# the die. Clock, supply and wide nets do not pull. Fillers are taken out
# for the ECO and put back at its end, and only new cells are legalized, so
# that released cells keep their places.
proc taps {net gate} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst] && [$inst getName] ne [$gate getName]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend found $out
                }
            }
        }
    }
    return $found
}

proc nearest_tap {net gate x y} {
    set best ""
    foreach tap [taps $net $gate] {
        set driver [net_driver $tap]
        if {$driver eq ""} continue
        lassign [instance_centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $tap $dx $dy]
        }
    }
    lrange $best 1 end
}

proc pull {iterm} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {[$iterm isInputSignal]} {
        lassign [instance_centre $inst] x y
        set tap [nearest_tap $net $inst $x $y]
        if {![llength $tap]} {
            return {}
        }
        return [lrange $tap 1 2]
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [instance_centre $neighbour] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc settle {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} continue
        set centre [pull $iterm]
        if {[llength $centre]} {
            set sum_x [expr {$sum_x + [lindex $centre 0]}]
            set sum_y [expr {$sum_y + [lindex $centre 1]}]
            incr count
        }
    }
    if {$count} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {round($sum_x / $count - $width / 2)}] [expr {round($sum_y / $count)}]
    }
}

set gates [lmap inst $new_cells {expr {[string match SDFH* [[$inst getMaster] getName]] ? [continue] : $inst}}]
set started {}
foreach entry $eco_roots {
    set root [find_inst [lindex $entry 0]]
    lassign [instance_centre $root] x y
    set front [list [[$root findITerm D] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {$inst ni $gates || [dict exists $started [$inst getName]]} continue
        dict set started [$inst getName] 1
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach inst $gates {
        settle $inst
    }
}
set retapped 0
foreach inst $gates {
    lassign [instance_centre $inst] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set tap [lindex [nearest_tap [$iterm getNet] $inst $x $y] 0]
        if {$tap ne "" && $tap ne [$iterm getNet]} {
            lappend touched_nets [[$iterm getNet] getName] [$tap getName]
            $iterm disconnect
            $iterm connect $tap
            incr retapped
        }
    }
}
puts $report "placement: $retapped gate inputs moved to a nearer tap of their net"

remove_fillers
set new_names [lmap inst $new_cells {$inst getName}]
set before {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names} {
        dict set before [$inst getName] [$inst getOrigin]
    }
}
place_new_cells_only [lmap inst $new_cells {$inst getName}]

if {[llength [released_moves]]} {
    error "eco: legalization moved released cells: [released_moves]"
}
foreach inst $new_cells {
    lassign [instance_centre $inst] x y
    puts $report [format "  placed %-40s %-24s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The wires of every net whose pins changed are removed and routed again;
# the router keeps the rest.
set touched_nets [lsort -unique [lmap name $touched_nets {
    expr {[$block findNet $name] ne "NULL" ? $name : [continue]}
}]]
puts $report "routing: [llength $touched_nets] nets with changed pins"
global_route -start_incremental
foreach name $touched_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_route.drc.rpt -droute_end_iter 64 -verbose 1

set file [open $build_dir/eco_registers.txt w]
foreach entry $eco_roots {
    puts $file [db_name [lindex $entry 0]]
}
close $file
set file [open $build_dir/eco_new_cells.txt w]
foreach inst $new_cells {
    puts $file [$inst getName]
}
close $file
close $report
save_checkpoint eco_edit
