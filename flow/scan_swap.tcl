# ============================================================================
# scan_swap.tcl : replace plain flip-flops by scan flip-flops
# ============================================================================
# The kit's scan_replace crashes on ASAP7, so the swap is made in the
# database: each DFFHQN is rebuilt as an SDFH of the same name and place,
# with SE and SI left open until the chains are stitched.

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 2_grid

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
array set scan_master {}
foreach {plain scan} $scan_flop_map {
    set master [$db findMaster $scan]
    if {$master eq "NULL"} {
        error "scan_swap: no LEF master $scan"
    }
    set scan_master($plain) $master
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists scan_master($plain)]} continue

    set name   [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group  [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        dict set nets $pin $net
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master($plain) $name]
    $scan setOrigin {*}$origin
    $scan setOrient $orient
    $scan setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}

global_connect
puts "scan_swap: $swapped flip-flops replaced"

save_checkpoint 3_scan
