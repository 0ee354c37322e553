# ============================================================================
# detail_route.tcl : detailed routes on the global guides
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_checkpoint 8_shift both both

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $build_dir/9_route.drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Extraction reads scan hops and short paths a few ps faster than the
# global routes did, so hold is repaired once more on the routed design, in
# both modes: a scan input's path to a lane chain kept 20 ps of shift hold
# on the global routes and 0.2 ps on extracted wires (signoff-11).
repair_routed_timing \
    -rounds       $route_rounds \
    -setup_margin 0 \
    -hold_margin  $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

check_antennas -report_file $build_dir/9_route.antenna.rpt

save_checkpoint 9_route
