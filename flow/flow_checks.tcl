# ============================================================================
# flow_checks.tcl : constraints, supplies and macros of the stitched design
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The constraints are read as sign-off reads them in one mode (func or
# shift), with the test inputs held, rather than with the flow's free ones.
set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC) [file join [file dirname $::env(SDC)] ${level}_$mode.sdc]

open_checkpoint 5_stitch

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set setup_report $build_dir/check_setup_$mode.rpt
check_setup -unconstrained_endpoints -verbose > $setup_report
set file [open $setup_report r]
set text [read $file]
close $file
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> verb count]} {
    lappend failures "$count unconstrained endpoints (see $setup_report)"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_supplies < 10} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Macros: inside the core, on the placement grid, apart from each other
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Placement legality
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# The report is written only on a pass, so that make runs a failed check again.
foreach failure $failures {
    puts "FAIL $level $mode: $failure"
}
if {[llength $failures]} {
    error "flow checks failed"
}
set report [open $build_dir/checks_$mode.rpt w]
puts $report "PASS $level $mode flow checks: constraints, supplies, macros and placement"
close $report
puts "PASS $level $mode flow checks: constraints, supplies, macros and placement"
