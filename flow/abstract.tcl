# ============================================================================
# abstract.tcl : a routed level's LEF and timing view of a corner
# ============================================================================
# Each corner is written in a session of its own, from the constraints
# without driving cells: with several corners loaded every view takes the
# slow clock-to-output, and a driving cell on the clock port would be
# counted into every arc.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_checkpoint final
read_spef $build_dir/final.spef

set view [string tolower $corner]
write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib

if {$view eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
