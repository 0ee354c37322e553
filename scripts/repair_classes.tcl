# ============================================================================
# repair_classes.tcl : hold and repair cells of a level by cause
# ============================================================================
# Usage, from the repository, one level per session of the layout tool:
#   LEVEL=lmon_port BUILD_DIR=build/lmon_port <layout tool> -threads 1 -exit scripts/repair_classes.tcl
#   LEVEL=lmon      BUILD_DIR=build/lmon      <layout tool> -threads 1 -exit scripts/repair_classes.tcl
# Tables go to CLASSES_DIR (/var/cache/lmon-build/classes by default) as
# LEVEL_causes and LEVEL_stages (.txt, .csv), the traced paths to
# LEVEL_paths.csv. A stage file that is missing or does not parse ends the
# session with exit code 1.

set stages     {6_place 7_cts 7_shift 8_groute 8_shift 9_route 10_eco final}
set columns    {7_cts 7_shift 8_groute 8_shift 9_route 10_eco}
set lane_ports {rx_data_* rx_sync_* p*_rx_data_* p*_rx_sync_*}

proc fail {message} {
    puts stderr "FAIL repair_classes: $message"
    exit 1
}

foreach name {LEVEL BUILD_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set out_dir   [expr {[info exists ::env(CLASSES_DIR)] ? $::env(CLASSES_DIR) : "/var/cache/lmon-build/classes"}]

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
# The cells of a stage, name to master, from the COMPONENTS of its DEF.
proc def_cells {path} {
    if {[catch {open $path} file]} {
        fail "cannot read $path"
    }
    set cells [dict create]
    set expected -1
    while {[gets $file line] >= 0} {
        if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> expected]} break
    }
    while {$expected >= 0 && [gets $file line] >= 0 && ![string match {END COMPONENTS*} $line]} {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict set cells $name $master
        }
    }
    close $file
    if {$expected < 0 || [dict size $cells] != $expected} {
        fail "$path: [dict size $cells] cells read, COMPONENTS header gives $expected"
    }
    return $cells
}

# Cells are told apart by the names that the tree and repair commands give
# them. Every HB cell counts as a hold cell, whatever its name.
proc cell_kind {name master} {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} { return excluded }
    if {[regexp {^(clkbuf|clkload|clknet|core_clk_|scan_clk_)} $name]} { return clock }
    if {[regexp {^(hold|shift_delay_)} $name] || [string match HB* $master]} { return hold }
    if {[regexp {^(max_length|load_slew|wire)} $name]} { return wire }
    if {[regexp {^(rebuffer|split|clone)} $name]} { return setup }
    if {[string match remap* $name]} { return logic }
    return other
}

foreach stage $stages {
    set cells($stage) [def_cells $build_dir/$stage.def]
    if {$stage ni $columns} continue
    if {[catch {open $build_dir/$stage.log} file]} {
        fail "cannot read $build_dir/$stage.log"
    }
    set log [read $file]
    close $file
    foreach {kind pattern} {
        hold  {RSZ-0032\] Inserted (\d+) hold buffers}
        wire  {RSZ-0038\] Inserted (\d+) buffers}
        setup {RSZ-0040\] Inserted (\d+) buffers}
        clock {CTS-0018\]\s+Created (\d+) clock buffers}
    } {
        set logged($stage,$kind) [tcl::mathop::+ 0 {*}[lmap {line count} [regexp -all -inline $pattern $log] {set count}]]
    }
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
if {![file readable $build_dir/final.odb] || [catch {read_db $build_dir/final.odb}]} {
    fail "cannot read $build_dir/final.odb"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] != [dict size $cells(final)]} {
    fail "final.odb does not hold the cells of final.def"
}
if {[catch {file mkdir $out_dir}] || ![file writable $out_dir]} {
    fail "cannot write $out_dir"
}

# The top's own cells stand in the band from the partitions' upper edge
# to the SRAM row.
set band_low 0
set band_high inf
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lmon_port"} {
        set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
    } elseif {[string match fakeram* $master]} {
        set band_high [expr {min($band_high, [[$inst getBBox] yMin])}]
    }
}
set dbu [$block getDbUnitsPerMicron]
set band_label [expr {$band_high eq "inf" ? "band" : [format "band y %.2f-%.2f um" \
    [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}]]}]

proc in_band {inst} {
    global band_low band_high
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$band_low > 0 && $middle >= $band_low && $middle < $band_high}
}

# ----------------------------------------------------------------------------
# Path of a hold cell
# ----------------------------------------------------------------------------
# Forward to the sinks, or backward to the start points. The path passes
# buffers, delay cells and inverters, and up to limit gates, so that a
# cell ahead of a mux still reaches its registers. Pins are named by
# master, or by instance for partition pins, with indices folded.
proc pin_label {iterm} {
    set inst [$iterm getInst]
    set pin [regsub -all {\d+} [[$iterm getMTerm] getName] *]
    if {[[$inst getMaster] getName] eq "lmon_port"} {
        return "[regsub {\d+} [$inst getName] *]/$pin"
    }
    return "[regsub {x[0-9p]+_ASAP7.*|_256x64} [[$inst getMaster] getName] {}]/$pin"
}

proc trace {cell direction limit} {
    if {$direction eq "forward"} {
        lassign {isOutputSignal OUTPUT isInputSignal} own port_type far
    } else {
        lassign {isInputSignal INPUT isOutputSignal} own port_type far
    }
    set labels [dict create]
    set seen [dict create]
    set gate ""
    set queue [list $cell 0]
    while {[llength $queue]} {
        set queue [lassign $queue inst depth]
        foreach iterm [$inst getITerms] {
            if {![$iterm $own] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq $port_type} {
                    dict set labels "port [regsub -all {\d+} [$bterm getName] *]" 1
                }
            }
            foreach other [$net getITerms] {
                set next [$other getInst]
                if {![$other $far] || [dict exists $seen $next]} continue
                set master [$next getMaster]
                set through [regexp {^(BUF|HB|INV)} [$master getName]]
                if {[$master isSequential] || [$master getType] eq "BLOCK" || ($depth >= $limit && !$through)} {
                    dict set labels [pin_label $other] 1
                    continue
                }
                dict set seen $next 1
                if {!$through && $gate eq ""} {
                    set gate [pin_label $other]
                }
                lappend queue $next [expr {$through ? $depth : $depth + 1}]
            }
        }
    }
    list [lsort [dict keys $labels]] $gate
}

# ----------------------------------------------------------------------------
# Cause of a path
# ----------------------------------------------------------------------------
# The first rule that matches names the class, so that a lane input which
# ends on the D pin of a flip-flop counts as a lane input.
set hold_rows {
    "reset and removal" "lane inputs" "scan inputs" "SRAM inputs" "partition pins, scan"
    "partition pins, functional" "scan chain hops" "shift outputs" "D of scan flip-flops"
    "D of other flip-flops" "scan clock balance" other "removed by a later stage"
}

proc cause {starts sinks} {
    global lane_ports
    set ends [join $sinks \n]
    if {[regexp -line {/(RESETN|SETN)$} $ends] || [lsearch -glob $starts "port *rst_n*"] >= 0} {
        return "reset and removal"
    }
    foreach pattern $lane_ports {
        if {[lsearch -glob $starts "port $pattern"] >= 0} { return "lane inputs" }
    }
    if {[lsearch -glob $starts "port scan_in*"] >= 0} { return "scan inputs" }
    if {[regexp -line {^fakeram/} $ends]} { return "SRAM inputs" }
    set crossing [lsearch -all -inline -glob [concat $starts $sinks] u_port*]
    if {[llength $crossing]} {
        return [expr {[regexp {/scan_} $crossing] ? "partition pins, scan" : "partition pins, functional"}]
    }
    if {[regexp -line {^SDF[^/]*/SI$} $ends]} { return "scan chain hops" }
    if {[regexp -line {^port } $ends]}        { return "shift outputs" }
    if {[regexp -line {^SDF[^/]*/D$} $ends]}  { return "D of scan flip-flops" }
    if {[regexp -line {^[^/]*/D$} $ends]}     { return "D of other flip-flops" }
    return other
}

# ----------------------------------------------------------------------------
# Cells added by each stage
# ----------------------------------------------------------------------------
set previous $cells(6_place)
foreach stage [lrange $stages 1 end] {
    foreach key {cells added removed hold repaired wire setup logic clock other} {
        set total($stage,$key) 0
    }
    set current $cells($stage)
    dict for {name master} $previous {
        if {![dict exists $current $name] && [cell_kind $name $master] ne "excluded"} {
            incr total($stage,removed)
        }
    }
    dict for {name master} $current {
        set kind [cell_kind $name $master]
        if {$kind eq "excluded"} continue
        incr total($stage,cells)
        if {[dict exists $previous $name]} continue
        incr total($stage,added)
        incr total($stage,$kind)
        incr total($stage,repaired) [string match hold* $name]
        dict set added $name $kind

        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set row "removed by a later stage"
        } elseif {[string match shift_delay_* $name]} {
            set row "scan clock balance"
            dict incr paths($row|[regsub {_\d+$} $name {}]) $stage
        } elseif {$kind eq "hold"} {
            lassign [trace $inst backward 4] starts gate
            set sinks [lindex [trace $inst forward 6] 0]
            set row [cause $starts $sinks]
            set via [expr {$gate eq "" ? "" : " via $gate"}]
            set path "[join $starts {, }]$via -> [join $sinks {, }]"
            dict incr paths($row|$path) $stage
        } elseif {$kind eq "wire" && $band_low > 0} {
            set row [expr {[in_band $inst] ? $band_label : "elsewhere"}]
        } else {
            set row all
        }
        dict incr tally($kind|$row) $stage
    }
    set previous $current

    # Every cell that hold repair named and left must be among the buffers
    # that its log reports, or the log belongs to another run.
    if {[info exists logged($stage,hold)] && $total($stage,repaired) > $logged($stage,hold)} {
        fail "$stage.def adds $total($stage,repaired) hold buffers, $stage.log reports $logged($stage,hold)"
    }
}

# Hold cells of the routed level, among them older buffers that hold
# repair sized into delay cells.
lassign {0 0 0 0} held banded placed resized
dict for {name master} $cells(final) {
    if {[cell_kind $name $master] ne "hold"} continue
    incr held
    incr banded [in_band [$block findInst $name]]
    if {[dict exists $cells(6_place) $name]} {
        incr placed
    } elseif {[dict get $added $name] ne "hold"} {
        incr resized
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc by_stage {counts} {
    lmap stage $::columns {expr {[dict exists $counts $stage] ? [dict get $counts $stage] : 0}}
}

# Aligned text and CSV, header row first.
proc write_table {base title rows {notes {}}} {
    set widths [lmap value [lindex $rows 0] {string length $value}]
    foreach row $rows {
        set widths [lmap value $row width $widths {expr {max($width, [string length $value])}}]
    }
    set lines [list $title ""]
    set csv [open $base.csv w]
    foreach row $rows {
        set line [format "%-*s" [lindex $widths 0] [lindex $row 0]]
        foreach value [lrange $row 1 end] width [lrange $widths 1 end] {
            append line [format "  %*s" $width $value]
        }
        lappend lines $line
        puts $csv [join [lmap value $row {expr {[string match {*,*} $value] ? "\"$value\"" : $value}}] ,]
    }
    close $csv
    set text [open $base.txt w]
    puts $text [join [concat $lines $notes] \n]
    close $text
    puts [join [concat $lines $notes] \n]\n
}

set rows [list [concat class $columns total]]
foreach {kind label} {
    hold hold wire "wire and slew repair" setup "setup repair" logic "rebuilt logic"
    clock "clock tree" other "other new cells"
} {
    set names [expr {$kind eq "hold" ? $hold_rows : [list $band_label elsewhere all "removed by a later stage"]}]
    foreach name $names {
        set line [by_stage [expr {[info exists tally($kind|$name)] ? $tally($kind|$name) : {}}]]
        set sum [tcl::mathop::+ {*}$line]
        if {$sum || ($kind eq "hold" && $name ni {other "removed by a later stage"})} {
            lappend rows [concat [list [expr {$name eq "all" ? $label : "$label, $name"}]] $line $sum]
        }
    }
}
write_table $out_dir/${level}_causes "Cells added by each stage of $level, by cause" $rows

set after [lrange $stages 1 end]
set rows [list [concat item $after]]
foreach {key label} {cells "cells at the end of the stage" added "cells added" removed "cells removed" hold "hold cells added"} {
    lappend rows [concat [list $label] [lmap stage $after {set total($stage,$key)}]]
}
foreach {key label} {hold "log RSZ-0032 hold buffers" wire "log RSZ-0038 buffers" setup "log RSZ-0040 buffers" clock "log CTS-0018 clock buffers"} {
    lappend rows [concat [list $label] [lmap stage $after {expr {[info exists logged($stage,$key)] ? $logged($stage,$key) : "--"}}]]
}
set final_cells $total(final,cells)
lappend rows [concat [list "hold cells added, % of final cells"] [lmap stage $after {
    format %.1f [expr {100.0 * $total($stage,hold) / $final_cells}]
}]]
set notes [list "" [format "Hold cells in the routed level: %d of %d cells (%.1f %%)." \
    $held $final_cells [expr {100.0 * $held / $final_cells}]]]
lappend notes "Buffers that hold repair sized into delay cells: $placed of the placed level, $resized of later repairs."
if {$band_low > 0} {
    lappend notes "Hold cells in the $band_label: $banded."
}
write_table $out_dir/${level}_stages "Cells of $level by stage, fillers, taps and decaps excluded" $rows $notes

set csv [open $out_dir/${level}_paths.csv w]
puts $csv [join [concat class path $columns total] ,]
foreach key [lsort [array names paths]] {
    set line [by_stage $paths($key)]
    puts $csv [join [concat [lmap value [split $key |] {string cat \" $value \"}] $line [tcl::mathop::+ {*}$line]] ,]
}
close $csv
