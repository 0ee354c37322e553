# ============================================================================
# detail_route.tcl : detailed routes on the global guides
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_checkpoint 8_shift both both
set_mode shift
prepare_shift_timing 0
set_mode func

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
# on the global routes and 0.2 ps on extracted wires (signoff-11). The
# repair rounds (route_rounds, routed_hold_margin) are the router's own
# step, a hook named by ROUTED_REPAIR; without it the routes stand as they
# are.
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
    # The scan_clk branches are balanced on extracted wires first, so that
    # the repair does not pad paths for a skew that the balance removes:
    # balanced after it, the top kept 2,118 hold cells that it no longer
    # needed (top-17).
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/9_route.spef
    read_spef $build_dir/9_route.spef
    set_mode shift
    balance_shift_branches shift_fast none _extracted
    set_mode func
    source $::env(ROUTED_REPAIR)
}

check_antennas -report_file $build_dir/9_route.antenna.rpt

save_checkpoint 9_route
