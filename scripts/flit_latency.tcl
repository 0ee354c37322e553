# ============================================================================
# flit_latency.tcl : register stages from buffer read to flit output
# ============================================================================
# Run by sta on the routed partition netlist.

set cycle_limit 5
set max_depth   12

foreach name {FLOW_HOME LATENCY_NETLIST LATENCY_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set netlist $::env(LATENCY_NETLIST)
if {![file readable $netlist]} {
    puts "FAIL setup: cannot read $netlist"
    exit 1
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_verilog $netlist
link_design $::env(LATENCY_TOP)

# ----------------------------------------------------------------------------
# Start and end registers
# ----------------------------------------------------------------------------
# The start is the edge that loads the elastic-buffer read registers (data
# bits 0 to 31 of each lane) together with the deskew valid flag of that
# read. The end is every register that drives a flit_data port.
set read_registers {*.u_buffer.read_word*}
set read_valid     {u_deskew.beat_valid*}

proc base_name {cell} {
    regsub {\$.*$} [get_full_name $cell] {} name
    return $name
}

proc output_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    return $pins
}

# Registers whose clock pins start the paths that end at the given pins.
proc source_registers {pins} {
    set names {}
    foreach pin [get_fanin -to $pins -flat -startpoints_only] {
        if {[get_property $pin is_port]} continue
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    return [lsort -unique $names]
}

# Enable pins of the clock gates ahead of a register. The clock net is
# walked back through the tree's buffers and inverters, since the fan-in
# search stops at the register's clock pin.
proc gate_enables {cell} {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set enables {}
    for {set hop 0} {$hop < 64} {incr hop} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set gate [get_cells -of_objects $driver]
        set master [get_property $gate ref_name]
        if {[string match ICG* $master]} {
            lappend enables {*}[get_pins -of_objects $gate -filter "name == ENA"]
            set pin [get_pins -of_objects $gate -filter "name == CLK"]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set pin [get_pins -of_objects $gate -filter "direction == input"]
        } else {
            break
        }
    }
    return $enables
}

if {[catch {
    set start {}
    foreach cell [get_cells $read_registers] {
        if {[regexp {read_word\[([0-9]+)\]$} [base_name $cell] -> bit] && $bit < 32} {
            lappend start $cell
        }
    }
    set valid [get_cells -quiet $read_valid]
    if {![llength $start] || [llength $valid] != 1} {
        error "[llength $start] read registers and [llength $valid] read valid flags were found"
    }
    lappend start {*}$valid

    set flit_ports [get_ports flit_data*]
    if {![llength $flit_ports]} {
        error "no flit_data port"
    }
    set finish [source_registers $flit_ports]
    if {[llength $finish] != [llength $flit_ports]} {
        error "[llength $finish] registers drive [llength $flit_ports] flit_data ports"
    }

    # ------------------------------------------------------------------------
    # Registers on the way
    # ------------------------------------------------------------------------
    # Every register whose D pin the start reaches through logic and
    # registers. The scan inputs are left out, so the chains add nothing.
    set stage {}
    foreach cell $start {
        dict set stage [get_full_name $cell] 0
    }
    set frontier $start
    for {set depth 1} {[llength $frontier] && $depth <= $max_depth} {incr depth} {
        set next {}
        foreach pin [get_fanout -from [output_pins $frontier] -flat -endpoints_only] {
            if {[get_property $pin is_port] || [get_name $pin] ne "D"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $stage $name]} continue
            dict set stage $name $depth
            lappend next $cell
        }
        set frontier $next
    }
    foreach name $finish {
        if {![dict exists $stage $name]} {
            error "flit output register $name is not reached within $max_depth stages"
        }
    }
    set data_latency [tcl::mathfunc::max {*}[lmap name $finish {dict get $stage $name}]]

    # ------------------------------------------------------------------------
    # Load edges
    # ------------------------------------------------------------------------
    # A register loads one edge after the earliest register on the way that
    # feeds its D pin, and no earlier than one edge after the earliest that
    # feeds the enable of its clock gate. The flit output register takes its
    # data from CRC stage 1 and its enable from stage 2, so the enable sets
    # its edge. Edges only grow, and are settled within max_depth passes.
    set data_sources {}
    set enable_sources {}
    dict for {name depth} $stage {
        if {$depth == 0} continue
        set cell [get_cells $name]
        set data_pin [get_pins -of_objects $cell -filter "name == D"]
        dict set data_sources $name [lmap source [source_registers $data_pin] {
            if {![dict exists $stage $source]} continue
            set source
        }]
        set enables [gate_enables $cell]
        set gated {}
        if {[llength $enables]} {
            set gated [lmap source [source_registers $enables] {
                if {![dict exists $stage $source]} continue
                set source
            }]
        }
        dict set enable_sources $name $gated
    }

    set edge $stage
    for {set pass 0} {$pass < $max_depth} {incr pass} {
        set changed 0
        dict for {name sources} $data_sources {
            set load [expr {1 + [tcl::mathfunc::min {*}[lmap source $sources {dict get $edge $source}]]}]
            set gated [dict get $enable_sources $name]
            if {[llength $gated]} {
                set load [expr {max($load, 1 + [tcl::mathfunc::min {*}[lmap source $gated {dict get $edge $source}]])}]
            }
            if {$load > [dict get $edge $name]} {
                dict set edge $name $load
                set changed 1
            }
        }
        if {!$changed} break
    }
    if {$changed} {
        error "load edges did not settle in $max_depth passes"
    }
    set ends [lmap name $finish {dict get $edge $name}]
    set latency  [tcl::mathfunc::max {*}$ends]
    set earliest [tcl::mathfunc::min {*}$ends]

    # ------------------------------------------------------------------------
    # One traced path
    # ------------------------------------------------------------------------
    # Walked back from one flit output register along the sources that set
    # each edge, data or enable.
    set name [lindex $finish 0]
    set trace [list [base_name [get_cells $name]]@[dict get $edge $name]]
    while {[dict get $edge $name] > 0} {
        set want [expr {[dict get $edge $name] - 1}]
        set previous {}
        foreach source [concat [dict get $enable_sources $name] [dict get $data_sources $name]] {
            if {[dict get $edge $source] == $want} {
                set previous $source
                break
            }
        }
        if {$previous eq ""} {
            error "no source of $name loads at edge $want"
        }
        set name $previous
        set trace [linsert $trace 0 [base_name [get_cells $name]]@$want]
    }
} message]} {
    puts "FAIL flit_latency: could not be measured ($message)"
    exit 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [format "FIGURE %-44s %10d registers" flit_latency_start [llength $start]]
puts [format "FIGURE %-44s %10d registers" flit_latency_end [llength $finish]]
puts [format "FIGURE %-44s %10d cycles" flit_latency_data_path $data_latency]
puts [format "FIGURE %-44s %10d cycles" flit_latency_min $earliest]
puts [format "FIGURE %-44s %10d cycles" flit_latency $latency]
puts "  traced: [join $trace { -> }]"
if {$latency > $cycle_limit} {
    puts "FAIL flit_latency: $latency core cycles, above the limit of $cycle_limit"
    exit 1
}
puts "PASS flit_latency: $latency core cycles within $cycle_limit"
