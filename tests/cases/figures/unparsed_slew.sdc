# ============================================================================
# unparsed_slew.sdc : a clock slew limit without a value
# ============================================================================

set_max_transition -clock_path [all_clocks]
