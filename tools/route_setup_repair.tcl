# ============================================================================
# route_setup_repair.tcl : laypnr's setup repair of failing paths alone
# ============================================================================
# Sourced by flow/global_route.tcl through ROUTE_SETUP_REPAIR. -few_cells
# is laypnr's own option: its setup repair then changes only cells of the
# failing paths, where by default it sizes every cell for slack and area. On the partition's
# global routes (route-40) the default resized 5,002 cells, 1,108 of them
# up, for 3 failing ends; with the option it resized 15. At the top (top-69)
# the default's rebuilt cones left a slow edge, and the power recovery
# after it then took back every step.

repair_timing -setup -setup_margin $route_setup_margin -few_cells
