# ============================================================================
# hold_repair.tcl : laypnr's hold repair, padding only ends that miss
# ============================================================================
# Sourced by repair_hold in flow/load.tcl through HOLD_REPAIR, where margin
# and setup_margin are set. -hold_missed_only is laypnr's own option. By
# default its repair also keeps slack in hand at ends that already meet the
# margin: on the partition's global routes it found 46 ends under 10 ps and
# inserted 496 hold buffers, which took the lane inputs from a mean of
# 15.8 ps at FF to 46.8 ps. With the option the same repair inserted 36.

repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -hold_missed_only
