# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================
# Run by openroad. LEVEL, DEF, FLOORPLAN_DEF and SDC come from the
# environment, SETTINGS (the flow's settings file) defaults to
# flow/LEVEL.tcl, and BLOCK_LEF is the partition's abstract at the top.
# Every rule that cannot be evaluated counts as a failure.

set failures {}
proc fail {rule text} {
    global failures
    lappend failures $rule
    puts "FAIL $rule: $text"
}
proc pass {rule text} {
    global failures
    if {$rule ni $failures} {
        puts "pass $rule: $text"
    }
}

# Runs one group of rules; an error inside it is a failure of that group.
proc rule_group {rule body} {
    if {[catch {uplevel 1 $body} message]} {
        fail $rule "could not be checked ($message)"
    }
}

foreach name {LEVEL DEF FLOORPLAN_DEF SDC} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set level    $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.tcl"}]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $::env(DEF) $::env(FLOORPLAN_DEF) $::env(SDC) $settings] {
    if {![file readable $file]} {
        puts "FAIL setup: cannot read $file"
        exit 1
    }
}
source $settings

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set start_utilization   0.56
set utilization_window  0.01
set channel_max         12.0
set sram_channel        14.0
set sram_channel_window 1.0
set chain_max           400
set corner_reach        10.0
set edge_reach          5.0
array set top_layer     {lmon_port M6 lmon M7}
array set supply_layers {lmon_port {M1 M2 M5 M6} lmon {M1 M2 M4 M5 M6 M7 M8 M9}}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "lmon"} {
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $::env(BLOCK_LEF)
}

# The floorplan checkpoint gives the starting utilization.
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

proc cell_areas {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

rule_group utilization {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy])}]
    lassign [cell_areas $block] cells macros
    set start [expr {$cells / ($core_area - $macros)}]
    if {$level eq "lmon_port"} {
        if {abs($start - $start_utilization) > $utilization_window} {
            fail utilization [format "starting utilization %.1f %%, target %.0f %%" \
                [expr {100 * $start}] [expr {100 * $start_utilization}]]
        } else {
            pass utilization [format "starting utilization %.1f %%" [expr {100 * $start}]]
        }
        if {abs($core_utilization - $start_utilization) > 1e-6} {
            fail utilization "settings give core_utilization $core_utilization"
        }
    } else {
        pass utilization [format "starting utilization %.1f %% of the free core" [expr {100 * $start}]]
    }
}

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(DEF)
set block [ord::get_db_block]

set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [$bterm getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc pin_side {name} {
    global die_width die_height
    lassign [pin_box $name] x0 y0 x1 y1
    set edge 0.1
    if {$y1 >= $die_height - $edge} { return north }
    if {$y0 <= $edge} { return south }
    if {$x0 <= $edge} { return west }
    if {$x1 >= $die_width - $edge} { return east }
    return inside
}

proc ports_matching {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern [string map {\\ {}} $name]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return $names
}

# Each port of the pattern must sit on the side, and within x0..x1 if given.
proc expect_side {rule pattern side {x0 ""} {x1 ""}} {
    set wrong {}
    if {[catch {ports_matching $pattern} names]} {
        fail $rule $names
        return
    }
    foreach name $names {
        set actual [pin_side $name]
        lassign [pin_box $name] px0 py0 px1 py1
        if {$actual ne $side || ($x0 ne "" && ($px0 < $x0 || $px1 > $x1))} {
            lappend wrong "$name ($actual, x [format %.1f $px0])"
        }
    }
    if {[llength $wrong]} {
        fail $rule "[llength $wrong] of [llength $names] $pattern not on the $side side[expr {$x0 ne "" ? [format " within %.1f to %.1f um" $x0 $x1] : ""}]: [lrange $wrong 0 3]"
    } else {
        pass $rule "[llength $names] $pattern on the $side side"
    }
}

rule_group pins {
    if {$level eq "lmon_port"} {
        set core [$block getCoreArea]
        set column [expr {[um [$core dx]] / $lane_count}]
        for {set lane 0} {$lane < $lane_count} {incr lane} {
            set x0 [expr {[um [$core xMin]] + $lane * $column}]
            expect_side pins "rx_*_$lane*" south $x0 [expr {$x0 + $column}]
        }
        foreach group {flit_* cfg_* evt_* stat_* core_clk} {
            expect_side pins $group north
        }
    } else {
        set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
            [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "lmon_port" ? $inst : [continue]}}]]
        if {[llength $partitions] != 4} {
            error "[llength $partitions] lmon_port instances"
        }
        foreach port {0 1 2 3} inst $partitions {
            set box [$inst getBBox]
            expect_side pins "p${port}_rx_*" south [um [$box xMin]] [um [$box xMax]]
        }
        expect_side pins "trace_*" north [expr {$die_width / 3}] [expr {2 * $die_width / 3}]
        foreach group {reg_* scan_* test_mode} {
            expect_side pins $group west
        }
        lassign [pin_box core_clk] x0 y0 x1 y1
        if {$die_width - $x1 > $corner_reach || $die_height - $y1 > $corner_reach} {
            fail pins [format "core_clk at %.1f %.1f um, not within %.0f um of the northeast corner" $x0 $y0 $corner_reach]
        } else {
            pass pins "core_clk at the northeast corner"
        }
    }
}

# ----------------------------------------------------------------------------
# Macros, channels and keep-outs (top)
# ----------------------------------------------------------------------------
proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}

rule_group macros {
    if {$level eq "lmon"} {
        set partitions [instances_of lmon_port]
        for {set index 1} {$index < [llength $partitions]} {incr index} {
            set gap [um [expr {[[[lindex $partitions $index] getBBox] xMin] - [[[lindex $partitions $index-1] getBBox] xMax]}]]
            if {$gap > $channel_max || $gap < 0} {
                fail channels [format "channel of %.2f um between partitions %d and %d" $gap [expr {$index - 1}] $index]
            } else {
                pass channels [format "channel of %.2f um between partitions %d and %d" $gap [expr {$index - 1}] $index]
            }
        }
        foreach inst $partitions {
            if {[um [expr {[[$inst getBBox] yMin] - [$die yMin]}]] > $edge_reach} {
                fail macros "[$inst getName] does not sit on the south edge"
            }
        }

        set srams [instances_of fakeram_256x64]
        if {[llength $srams] != 16} {
            error "[llength $srams] SRAMs"
        }
        set row_y [[[lindex $srams 0] getBBox] yMax]
        foreach {left right} $srams {
            set name "[$left getName] / [$right getName]"
            if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
                fail macros "$name oriented [$left getOrient] [$right getOrient], not MY R0"
            }
            set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
            if {abs($channel - $sram_channel) > $sram_channel_window} {
                fail macros [format "%s pin channel %.2f um, not %.0f um" $name $channel $sram_channel]
            }
            foreach inst [list $left $right] {
                if {[[$inst getBBox] yMax] != $row_y || [um [expr {[$die yMax] - $row_y}]] > $edge_reach} {
                    fail macros "[$inst getName] is not in the row on the north edge"
                }
            }
        }
        pass macros "16 SRAMs checked as facing pairs"

        # No standard cell may stand on a macro or in a channel between
        # partitions, which is kept plain.
        set keepouts {}
        foreach macro [concat $partitions $srams] {
            set box [$macro getBBox]
            lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        for {set index 1} {$index < [llength $partitions]} {incr index} {
            set west [[lindex $partitions $index-1] getBBox]
            set east [[lindex $partitions $index] getBBox]
            lappend keepouts [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        }
        set inside 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            foreach area $keepouts {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    incr inside
                    break
                }
            }
        }
        if {$inside} {
            fail keepouts "$inside cells on a macro or in a channel between partitions"
        } else {
            pass keepouts "no cell on a macro or in a channel between partitions"
        }
    } else {
        set lanes [llength [$block getRegions]]
        if {$lanes != $lane_count} {
            fail keepouts "$lanes lane regions, not $lane_count"
        } else {
            pass keepouts "$lanes lane columns"
        }
    }
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
proc layer_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

rule_group layers {
    set highest [lindex [split $signal_layers -] end]
    if {$highest ne $top_layer($level)} {
        fail layers "signal layers $signal_layers, top layer must be $top_layer($level)"
    } else {
        pass layers "signal layers $signal_layers"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {$layer ne $supply_pin_layer} {
                        fail layers "supply pin [$bterm getName] on $layer, not $supply_pin_layer"
                    }
                } elseif {[layer_level $layer] > [layer_level $top_layer($level)]} {
                    fail layers "pin [$bterm getName] on $layer"
                }
            }
        }
    }
    # Landing pads of via stacks are not wires.
    set used {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && max([$box getDX], [$box getDY]) > $dbu} {
                    dict set used [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    set wrong [lmap layer [dict keys $used] {expr {$layer in $supply_layers($level) ? [continue] : $layer}}]
    if {$level eq "lmon"} {
        foreach layer {M8 M9} {
            if {![dict exists $used $layer]} {
                lappend wrong "none on $layer"
            }
        }
    }
    if {[llength $wrong]} {
        fail layers "supply wires: $wrong"
    } else {
        pass layers "supply wires on [lsort [dict keys $used]]"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SI and QN, and through
# the buffers and inverters of repair, to a scan_out port. Its flip-flops
# are sorted by the clocks of the SDC.
proc net_of_port {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    $bterm getNet
}

# The next scan flip-flop behind a net, searched through buffers and
# inverters, and the net after it; else the net that reaches a scan_out.
proc next_stage {net} {
    set nets [list $net]
    set found_port NULL
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set inst [$iterm getInst]
                return [list $inst [[$inst findITerm QN] getNet]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                set found_port $net
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    list NULL $found_port
}

rule_group scan {
    set lib_dir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
        }
    }
    if {$level eq "lmon"} {
        read_liberty $lib_dir/fakeram_256x64.lib
        read_liberty $::env(BLOCK_LIB)
    }
    read_sdc $::env(SDC)

    set domain [dict create]
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock [get_name $clock] -cells] {
            dict lappend domain [sta::sta_to_db_inst $cell] [get_name $clock]
        }
    }

    set chains 0
    set stitched 0
    foreach {clock bits} $scan_chains {
        foreach bit $bits {
            set net [net_of_port "scan_in\[$bit\]"]
            set flops {}
            set clocks {}
            while {$net ne "NULL"} {
                lassign [next_stage $net] next after
                if {$next eq "NULL"} {
                    set net $after
                    break
                }
                lappend flops $next
                if {[dict exists $domain $next]} {
                    foreach name [dict get $domain $next] { dict set clocks $name 1 }
                } else {
                    dict set clocks unclocked 1
                }
                set net $after
                if {[llength $flops] > 5 * $chain_max} { error "chain $bit does not end" }
            }
            set end_port [expr {$net eq "NULL" ? {} : [lmap bterm [$net getBTerms] {
                expr {[string match scan_out* [$bterm getName]] ? [string map {\\ {}} [$bterm getName]] : [continue]}}]}]
            set label "chain $bit ($clock)"
            if {$end_port ne [list "scan_out\[$bit\]"]} {
                fail scan "$label ends at '$end_port', not scan_out\[$bit\]"
            }
            if {[llength $flops] == 0 || [llength $flops] > $chain_max} {
                fail scan "$label holds [llength $flops] flip-flops (1 to $chain_max)"
            }
            if {[dict keys $clocks] ne [list $clock]} {
                fail scan "$label crosses clocks [dict keys $clocks]"
            }
            if {[llength $flops] && [string match $sync_first_stage [string map {\\ {}} [[lindex $flops end] getName]]]} {
                fail scan "$label ends on a synchronizer first stage"
            }
            incr chains
            incr stitched [llength $flops]
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    if {$scan_flops != $stitched} {
        fail scan "$stitched of $scan_flops scan flip-flops are on the chains"
    }
    pass scan "$chains chains traced, $stitched flip-flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "FAIL check_floorplan $level: [llength $failures] failures ([lsort -unique $failures])"
    exit 1
}
puts "PASS check_floorplan $level"
exit 0
