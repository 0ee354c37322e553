# ============================================================================
# wire_estimates.tcl : laypnr's estimates from the extraction rules
# ============================================================================
# Sourced by flow/load.tcl through WIRE_ESTIMATES, after the platform's
# wire values. set_extraction_rules_file is laypnr's own command: with the
# kit's extraction rules read, its placement and global-route estimates
# foretell extraction, where the platform's values had read long clock
# branches 40 to 90 ps slower.

set_extraction_rules_file $platform/rcx_patterns.rules
