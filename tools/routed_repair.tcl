# ============================================================================
# routed_repair.tcl : laypnr's repair rounds on extracted wires
# ============================================================================
# Sourced by flow/detail_route.tcl through ROUTED_REPAIR. repair_routed_timing
# is laypnr's own command: it repairs on extracted parasitics, routes the
# changes and extracts again, and keeps a round only where it gained. Its
# hold repair pads only the ends that miss the margin, as in
# tools/hold_repair.tcl.

# Where the level sets routed_hold_setup_margin, the hold cells leave that
# much setup slack in hand.
set hold_args {-hold_missed_only}
if {[info exists routed_hold_setup_margin]} {
    lappend hold_args -setup_margin $routed_hold_setup_margin
}

repair_routed_timing \
    -rounds       $route_rounds \
    -setup_margin 0 \
    -hold_margin  $routed_hold_margin \
    -hold_args    $hold_args \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
