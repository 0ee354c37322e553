# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ============================================================================
# Chains are stitched once the cells have places: each clock domain is
# walked in a serpentine over stripes of scan_stripe and cut into its
# chains. SDFH has only QN, so every chain inverts at each stage.

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 4_gplace

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over stripes of the given width, laid across the long
# side of the cells' bounding box, so that no hop of a chain crosses it.
proc serpentine {insts stripe} {
    set x0 [set y0 2147483647]
    set x1 [set y1 -2147483647]
    foreach inst $insts {
        lassign [location $inst] x y
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    set across_x [expr {$x1 - $x0 >= $y1 - $y0}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        if {$across_x} {
            set band [expr {($x - $x0) / $stripe}]
            set along [expr {$band % 2 ? -$y : $y}]
        } else {
            set band [expr {($y - $y0) / $stripe}]
            set along [expr {$band % 2 ? -$x : $x}]
        }
        lappend keyed [list $band $along $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    lmap entry $sorted {lindex $entry 2}
}

proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A scan output port is driven by a tie cell in the netlist; the tie goes.
proc free_output_port {name} {
    global block
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} return
    $port disconnect
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [$net getBTermCount] == 0
            && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set stripe [expr {round($scan_stripe * $dbu)}]
set enable_net [port_net scan_en]
set chain_report [open $build_dir/scan_chains.rpt w]
puts $chain_report [format "%-10s %-6s %6s  %s" domain chain flops "first -> last"]

foreach {clock ports} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set count [llength $flops]
    set chains [llength $ports]
    if {$count == 0} {
        error "scan_stitch: clock $clock has no scan flip-flops"
    }
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $scan_chain_max} {
        error "scan_stitch: $clock needs chains of $length flip-flops, above $scan_chain_max"
    }
    set order [serpentine $flops $stripe]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [lindex $ports $chain]
        set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

        # A chain never ends on the first stage of a synchronizer, which
        # would put an asynchronous capture on scan_out.
        set last [expr {[llength $members] - 1}]
        set index $last
        while {$index >= 0 && [string match $sync_first_stage [string map {\\ {}} [[lindex $members $index] getName]]]} {
            incr index -1
        }
        if {$index < 0} {
            error "scan_stitch: chain $bit holds only synchronizer first stages"
        }
        if {$index != $last} {
            set swap [lindex $members $index]
            lset members $index [lindex $members $last]
            lset members $last $swap
        }

        set previous [port_net "scan_in\[$bit\]"]
        foreach inst $members {
            [$inst findITerm SE] connect $enable_net
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        free_output_port "scan_out\[$bit\]"
        [$block findBTerm "scan_out\[$bit\]"] connect $previous

        puts $chain_report [format "%-10s %-6d %6d  %s -> %s" $clock $bit [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}

# Every scan flip-flop must now sit on a chain.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan_stitch: [$inst getName] is on no chain (no clock of scan_chains reaches it)"
    }
}
close $chain_report

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Loads are clustered along the same serpentine, scan_enable_fanout to a
# buffer placed at their centre, level by level up to the port.
set buffer_master [$db findMaster $scan_enable_buffer]
set loads [lmap iterm [$enable_net getITerms] {$iterm getInst}]
set stage 0
while {[llength $loads] > $scan_enable_fanout} {
    set parents {}
    set ordered [serpentine $loads $stripe]
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
        set cluster [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
        set name "scan_en_buf_${stage}_[llength $parents]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        set x 0
        set y 0
        foreach inst $cluster {
            lassign [location $inst] cx cy
            incr x $cx
            incr y $cy
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $enable_net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
        }
        $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        lappend parents $buffer
    }
    set loads $parents
    incr stage
}
puts "scan_stitch: scan_en tree of $stage levels"

# A level that sets keep_scan_enable_tree keeps the tree as built. scan_en
# is constant in function, and on route-40 the setup repair at placement
# took out 207 of the partition's 312 tree buffers, which later repairs
# replaced with about 350 smaller ones on the enable, 30 um2 more. The
# top's tree stays open to repair, since its port net spans the die.
if {[info exists keep_scan_enable_tree] && $keep_scan_enable_tree} {
    $enable_net setDoNotTouch 1
    foreach inst [$block getInsts] {
        if {[string match scan_en_buf_* [$inst getName]]} {
            $inst setDoNotTouch 1
            [[$inst findITerm Y] getNet] setDoNotTouch 1
        }
    }
}

global_connect
detailed_placement

report_stage_timing 5_stitch
save_checkpoint 5_stitch
