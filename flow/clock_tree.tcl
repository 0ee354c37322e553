# ============================================================================
# clock_tree.tcl : clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 6_place both

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# A level with a designed trunk names the nets that the tree builder may
# buffer (clock_nets); all other levels build every clock from its root.
set clock_nets {}
if {[file exists $flow_dir/clock_trunk_$level.tcl]} {
    source $flow_dir/clock_trunk_$level.tcl
}

set tree_options [list \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -max_slew                     $clock_max_slew \
    -max_skew                     $clock_max_skew \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span]
if {[llength $clock_nets]} {
    lappend tree_options -clk_nets $clock_nets
}
clock_tree_synthesis {*}$tree_options

if {[info commands attach_after_tree] ne ""} {
    attach_after_tree
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints take from the built tree when they are read again.
set ::clock_tree_built 1
read_constraints
prepare_func_timing
report_stage_clocks 7_cts

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
adopt_new_cells
detailed_placement
check_placement -verbose

report_stage_timing 7_cts
save_checkpoint 7_cts
