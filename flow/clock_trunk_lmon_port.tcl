# ============================================================================
# clock_trunk_lmon_port.tcl : partition scan clock to its clock muxes
# ============================================================================
# Sourced by clock_tree.tcl before the tree builder runs.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc mux_input {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock_trunk: no clock mux $name"
    }
    return [$inst findITerm B1]
}

proc inst_center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ----------------------------------------------------------------------------
# Scan inputs of the clock muxes
# ----------------------------------------------------------------------------
# In shift every domain is clocked from scan_clk through its clock mux. Left
# to the placement's repair, the muxes were reached over small data buffers,
# and the core registers sat 333 ps behind scan_clk against 183 ps behind
# core_clk in function (route-5), which the top's timing view does not show.
# The muxes' scan inputs are therefore taken back to the pin and driven by
# two clock buffers, one beside the core mux and one among the lane muxes.
set core_mux    u_core_clock_mux.u_select
set lane_muxes  [lmap lane {0 1 2 3 4 5 6 7} {string cat u_lane$lane.u_clock_mux.u_select}]
set port_net    [[$block findBTerm scan_clk] getNet]

foreach name [concat [list $core_mux] $lane_muxes] {
    set input [mux_input $name]
    $input disconnect
    $input connect $port_net
}

# The buffers that fed the muxes now drive nothing.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}

# ----------------------------------------------------------------------------
# Scan clock buffers
# ----------------------------------------------------------------------------
set core_place [inst_center [$block findInst $core_mux]]
set sum_x 0.0
set sum_y 0.0
foreach name $lane_muxes {
    lassign [inst_center [$block findInst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set lane_place [list [expr {$sum_x / [llength $lane_muxes]}] [expr {$sum_y / [llength $lane_muxes]}]]

set scan_cells {}
set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $core_mux/B1] \
    -location $core_place -buffer_name scan_clk_core -net_name scan_clk_core]
lappend scan_cells [$buffer getName]
set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [lmap name $lane_muxes {string cat $name /B1}]] \
    -location $lane_place -buffer_name scan_clk_lanes -net_name scan_clk_lanes]
lappend scan_cells [$buffer getName]

set scan_cells [get_cells $scan_cells]
set_dont_touch $scan_cells
foreach cell $scan_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set_dont_touch [get_nets -of_objects $pin]
    }
}
detailed_placement
puts "clock_trunk: scan clock buffers beside the core mux and among the lane muxes, $removed idle buffers removed"

# ----------------------------------------------------------------------------
# Gated branches of a straight pipeline
# ----------------------------------------------------------------------------
# The flit checker's output registers take the stage-1 registers' bits
# straight, 512 paths from one gated branch to another with no logic. With
# the two gates on different tree nets, the early and late derates of the
# paths above them put these ends inside the global routes' hold margin,
# and 87 to 288 hold cells went onto them in trials on the placements of
# route-40 and route-41. Each pair of sibling_gates is therefore fed from
# one net, the second gate's, so that the two branches share the tree down
# to the gates.
proc attach_after_tree {} {
    global block sibling_gates
    if {![info exists sibling_gates]} return
    foreach {gate sibling} $sibling_gates {
        set clock_pin [[$block findInst $gate] findITerm CLK]
        set net [[[$block findInst $sibling] findITerm CLK] getNet]
        if {[$clock_pin getNet] ne $net} {
            $clock_pin disconnect
            $clock_pin connect $net
        }
        puts "clock_trunk: $gate fed from [$net getName] beside $sibling"
    }
}
