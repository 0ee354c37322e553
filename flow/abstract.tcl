# ============================================================================
# abstract.tcl : a routed level's LEF and timing view of a corner
# ============================================================================
# Each corner and mode is written in a session of its own, from the
# constraints without driving cells: with several corners loaded every view
# takes the slow clock-to-output, and a driving cell on the clock port would
# be counted into every arc. flow/merge_views.py then joins the functional
# view and the shift view of a corner into the one that the top reads.

source [file join [file dirname [info script]] load.tcl]

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set ::env(SDC) [file join [file dirname $::env(SDC)] ${level}_$mode.sdc]
set ::clock_tree_built 1
open_checkpoint final
if {$mode eq "shift"} {
    prepare_shift_timing 0
}
read_spef $build_dir/final.spef

set view [string tolower $corner]
write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.$mode.lib

# Mean late arrival of each clock at the registers, behind its pin. The top
# balances its branches to the partition pins with these figures.
set file [open $build_dir/${level}_$view.$mode.insertion w]
foreach clock [all_clocks] {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable report {report_arrival -digits 2 $pin}
        if {[regexp "\\([get_name $clock] \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $report -> late]} {
            lappend arrivals $late
        }
    }
    if {![llength $arrivals]} {
        error "abstract: no register on [get_name $clock]"
    }
    puts $file [format "%s %.1f" [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $file

if {$view eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
