# ============================================================================
# views.tcl : hand-off constraints of one mode from the final layout
# ============================================================================
# The constraints are read as sign-off reads them in MODE, with the test
# inputs held, and written out whole with the tree's reference pins, so
# that the integrator needs neither the project's SDC files nor the procs they source.

source [file join [file dirname [info script]] load.tcl]

set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC) [file join [file dirname $::env(SDC)] ${level}_$mode.sdc]
set ::clock_tree_built 1
open_checkpoint final
read_spef $build_dir/final.spef

file mkdir $::env(VIEWS_DIR)
write_sdc $::env(VIEWS_DIR)/${level}_$mode.sdc
