# ============================================================================
# eco_repair.tcl : laypnr's repair rounds for an ECO on a routed top
# ============================================================================
# Sourced by flow/eco_match_filter_repair.tcl through ROUTED_REPAIR. As
# routed_repair.tcl, with three differences. Late long nets are not routed
# again on faster layers (-skip_layers), which would move released wires
# that the ECO does not touch. Every net is extracted exactly (-exact).
# Hold is left to the ECO script (-skip_hold): these rounds put 80 delay
# cells on released scan hops that met hold with margin. Setup is repaired
# to eco_setup_margin, which only the ECO's own paths lie under.

repair_routed_timing \
    -rounds       $route_rounds \
    -setup_margin $eco_setup_margin \
    -hold_margin  $routed_hold_margin \
    -skip_layers \
    -skip_hold \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact]
