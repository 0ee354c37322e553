# ============================================================================
# tight_slew.sdc : the bad input's constraints with a clock slew limit
# ============================================================================

source [file join [file dirname [info script]] case.sdc]

# A 1 ps limit on the clock paths, which every clock pin breaks.
set_max_transition 1 -clock_path [all_clocks]
