# ============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# ============================================================================
# Each corner is written in a session of its own, from the constraints
# without driving cells: with several corners loaded every view takes the
# slow clock-to-output, and a driving cell on the clock port would be
# counted into every arc.

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 6_place
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name lmon_port_$view -cell_name lmon_port $build_dir/lmon_port_$view.lib

if {$view eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/lmon_port.lef
}
