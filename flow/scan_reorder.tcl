# ============================================================================
# scan_reorder.tcl : scan chains regrouped by clock leaf
# ============================================================================
# Sourced by shift_hold.tcl once the trees are built. Chains are stitched
# by location before the tree exists, so a hop often joins two registers
# on different leaves, and the later capture clock then takes a hold cell.
# Each chain keeps its members, ends and length, but the members of one
# leaf net now follow each other, in their stitched order, and the leaves
# follow in the order that the chain first met them.

set block [ord::get_db_block]

# Repair may have moved a scan input behind a buffer or an inverter pair.
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The register or port that feeds a scan input, through repeaters.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list register [$inst getName]]
        }
        if {![is_repeater $inst]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# The leaf clock net of a register.
proc leaf_net {inst} {
    [[$inst findITerm CLK] getNet] getName
}

# ----------------------------------------------------------------------------
# Chains as they are
# ----------------------------------------------------------------------------
set successor {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    set source [scan_source [$inst findITerm SI]]
    if {![llength $source]} {
        error "scan_reorder: the scan input of [$inst getName] comes from no register or port"
    }
    dict set successor $source [$inst getName]
}

set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-10s %-6s %6s  %s" domain chain flops "first -> last"]
set moved 0
set chained 0
foreach {clock ports} $scan_chains {
    foreach bit $ports {
        set members {}
        set key [list port "scan_in\[$bit\]"]
        while {[dict exists $successor $key]} {
            set name [dict get $successor $key]
            lappend members [$block findInst $name]
            set key [list register $name]
        }
        if {![llength $members]} {
            error "scan_reorder: chain $bit has no registers"
        }
        incr chained [llength $members]

        # ----------------------------------------------------------------
        # Order by leaf
        # ----------------------------------------------------------------
        # The last register stays last: its output reaches scan_out through
        # cells that may drive functional loads as well.
        set groups {}
        foreach inst [lrange $members 0 end-1] {
            dict lappend groups [leaf_net $inst] $inst
        }
        set order [concat {*}[dict values $groups] [list [lindex $members end]]]

        # ----------------------------------------------------------------
        # Stitch again
        # ----------------------------------------------------------------
        # The first register of the new order takes the net at the old first
        # register's scan input.
        set first_net [[[lindex $members 0] findITerm SI] getNet]
        set inputs [lmap inst $order {$inst findITerm SI}]
        foreach iterm $inputs {
            $iterm disconnect
        }
        set previous $first_net
        foreach inst $order old $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$inst ne $old} {
                incr moved
            }
        }
        puts $report [format "%-10s %-6d %6d  %s -> %s" $clock $bit [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}
close $report

# Repeaters of the old hops that now drive nothing
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [$inst isFixed]} continue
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

# Every scan flip-flop is still on a chain.
if {$chained != [llength $scan_flops]} {
    error "scan_reorder: $chained registers on chains, [llength $scan_flops] scan flip-flops"
}
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan_reorder: [$inst getName] lost its scan input"
    }
}
puts "scan_reorder: $moved registers moved within their chains, $removed idle repeaters removed"
