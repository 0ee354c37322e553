# ============================================================================
# integration_tables.tcl : clock, SRAM and grid figures of a level
# ============================================================================

proc fail {message} {
    puts "FAIL integration_tables: $message"
    exit 1
}

foreach name {LEVEL BUILD_DIR SDC FLOW_HOME INTEGRATION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni {func shift}} {
    fail "mode $mode is not func or shift"
}
foreach file {final.odb final.spef} {
    if {![file readable [file join $::env(BUILD_DIR) $file]]} {
        fail "cannot read [file join $::env(BUILD_DIR) $file]"
    }
}

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

# ----------------------------------------------------------------------------
# Routed level with its parasitics
# ----------------------------------------------------------------------------
set ::env(SDC) [file join [file dirname $::env(SDC)] ${level}_$mode.sdc]
set ::clock_tree_built 1
if {[catch {open_checkpoint final} message]} {
    fail "could not load $build_dir/final.odb ($message)"
}
if {$mode eq "shift"} {
    prepare_shift_timing 0
}
read_spef $build_dir/final.spef

set view [string tolower $corner]
set out [open $::env(INTEGRATION_OUT) w]
puts $out "session $level $view $mode"

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Rising arrivals of each clock at a pin, as {clock early late} in ps.
proc rise_arrivals {pin} {
    with_output_to_variable report {report_arrival -digits 2 $pin}
    set found {}
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $report] {
        lappend found $clock $early $late
    }
    return $found
}

# The registers of a clock as the sign-off port budgets count them: rising
# edge, no macro, no clock gate or divider.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# The budgets take the midway of early and late at each register, and the
# register nearest their mean as the reference.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set midway {}
    set lates {}
    foreach pin [clock_sinks $clock] {
        foreach {arrival_clock early late} [rise_arrivals $pin] {
            if {$arrival_clock ne $name} continue
            dict set midway [get_full_name $pin] [expr {($early + $late) / 2.0}]
            lappend lates $late
        }
    }
    if {![dict size $midway]} {
        puts $out "clock $name sinks 0"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $midway]] / [dict size $midway]}]
    set ranked [lmap {pin time} $midway {list [expr {abs($time - $mean)}] $pin $time}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset reference reference_time
    puts $out [format "clock %s sinks %d mean %.1f late_min %.1f late_max %.1f reference %s %.1f" \
        $name [dict size $midway] $mean [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
        $reference $reference_time]
}

# ----------------------------------------------------------------------------
# Partition and SRAM clock pins at the top
# ----------------------------------------------------------------------------
if {$level eq "lmon"} {
    set partitions [get_cells -hierarchical -filter "ref_name == lmon_port"]
    set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
    if {[llength $partitions] != 4 || [llength $srams] != 16} {
        fail "found [llength $partitions] partitions and [llength $srams] SRAMs, not 4 and 16"
    }
    foreach partition $partitions {
        foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
            if {![regexp {/(core_clk|scan_clk|rx_clk_\d)$} [get_full_name $pin]]} continue
            foreach {clock early late} [rise_arrivals $pin] {
                puts $out [format "pin %s %s early %.1f late %.1f" [get_full_name $pin] $clock $early $late]
            }
        }
    }
    foreach sram $srams {
        set pin [get_pins -of_objects $sram -filter "name == clk"]
        foreach {clock early late} [rise_arrivals $pin] {
            puts $out [format "sram_clock %s %s early %.1f late %.1f" [get_full_name $pin] $clock $early $late]
        }
    }

    # Paths into and out of the SRAMs, which rest on their typical view
    if {$mode eq "func"} {
        set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
        set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
        foreach {label where} [list into [list -to $sram_inputs] out_of [list -through $sram_outputs]] {
            foreach side {max min} {
                set paths [find_timing_paths {*}$where -path_delay $side -group_path_count 1]
                if {![llength $paths]} {
                    fail "no timed path $label the SRAMs ($side)"
                }
                set path [lindex $paths 0]
                puts $out [format "sram_path %s %s slack %.1f from %s to %s" $label $side \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
# Straps of each rail by layer: count, width, direction and the gaps between
# neighbouring straps, in um. The followpin rails come out as M1 and M2,
# and shapes under 2 um are via landings, not straps.
if {$view eq "ss" && $mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || max([$box getDX], [$box getDY]) < 2 * $dbu} continue
                set layer [[$box getTechLayer] getName]
                set width [expr {[$box getDX] < [$box getDY] ? [$box getDX] : [$box getDY]}]
                if {[$box getDX] >= [$box getDY]} {
                    dict lappend straps $layer [list horizontal $width [expr {([$box yMin] + [$box yMax]) / 2}]]
                } else {
                    dict lappend straps $layer [list vertical $width [expr {([$box xMin] + [$box xMax]) / 2}]]
                }
            }
        }
        dict for {layer shapes} $straps {
            set direction [lindex [lsort -index 0 $shapes] end 0]
            set widths {}
            set centres {}
            foreach shape $shapes {
                if {[lindex $shape 0] ne $direction} continue
                dict incr widths [lindex $shape 1]
                dict set centres [lindex $shape 2] 1
            }
            set centres [lsort -integer [dict keys $centres]]
            set gaps {}
            foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
                dict incr gaps [expr {$high - $low}]
            }
            set width [lindex [lsort -integer -stride 2 -index 1 -decreasing $widths] 0]
            set common [lmap {gap count} [lsort -integer -stride 2 -index 1 -decreasing $gaps] {
                format %.3f [expr {double($gap) / $dbu}]
            }]
            puts $out [format "grid %s %s %s straps %d width %.3f gaps %s" [$net getName] $layer $direction \
                [llength $centres] [expr {double($width) / $dbu}] [join [lrange $common 0 2] ,]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict incr supply_pins "[$net getName] [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {![info exists supply_pins]} {
        fail "no supply pin on $level"
    }
    dict for {key count} $supply_pins {
        puts $out "supply_pins $key $count"
    }
}

close $out
puts "PASS integration_tables: $level $view $mode written to $::env(INTEGRATION_OUT)"
