# gmme_tile setup ECO on the routed database
# Cells on paths below the margin at SS on the extraction are swapped to a faster
# threshold flavour. The flavours share one layout apart from the implant, so no cell
# moves and no wire changes. A routed tile with no path below the margin passes through
# unchanged. The first session (ECO_STEP=swap) chooses and applies the swaps, the second
# (ECO_STEP=report) extracts the result and reports it.
source flow/common/settings.tcl
source flow/tile/settings.tcl
source flow/tile/settings/eco.tcl
source flow/tile/post_cts.tcl

read_corners
source flow/common/report.tcl
set step $::env(ECO_STEP)
if {$step eq "swap"} {
    read_db $build_dir/route.odb
} else {
    read_db $build_dir/eco.odb
}
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
set ::clock_tree_built 1
set block [ord::get_db_block]

if {$step eq "swap"} {
    foreach corner $timing_corners {
        read_spef -corner $corner $build_dir/route.spef
    }
    read_sdc $sdc_func
    set_max_fanout $max_fanout [current_design]
    set lines {}
    foreach corner $timing_corners {
        lappend lines [format "%-28s %.1f" before_setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]]
        lappend lines [format "%-28s %.1f" before_hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]]
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }

    # Threshold swaps
    # The resizer needs a router for its own estimates, so the incremental global route is
    # opened. The router then reroutes every net on a swapped cell and drops its detailed
    # wires, so the swaps are only chosen in this database and applied to a fresh copy of
    # the routed one, to which no router is attached.
    global_route -start_incremental -allow_congestion
    repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -sequence vt_swap

    set swapped {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [dict get $before $name] x y master
        if {[$inst getLocation] ne [list $x $y]} {
            error "eco: $name moved"
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend swapped [list $name $master [[$inst getMaster] getName]]
        }
    }
    if {[llength [$block getInsts]] != [dict size $before]} {
        error "eco: the cell count changed"
    }

    set copy [odb::dbDatabase_create]
    odb::read_db $copy $build_dir/route.odb
    set copy_block [[$copy getChip] getBlock]
    foreach item $swapped {
        lassign $item name from to
        set inst [$copy_block findInst $name]
        set master [$copy findMaster $to]
        if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "eco: cannot swap $name from $from to $to in the routed database"
        }
        $inst swapMaster $master
    }
    odb::write_db $copy $build_dir/eco.odb

    set channel [open $build_dir/eco_swaps.txt w]
    puts $channel [join $lines "\n"]
    foreach item $swapped {
        puts $channel "swapped [join $item { }]"
    }
    close $channel
    exit
}

# Extraction of the swapped tile
# Every signal net must keep its wire.
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
if {$open_nets} {
    error "eco: $open_nets signal nets without a wire"
}
write_verilog $build_dir/eco.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/eco.spef
}
read_sdc $sdc_func

# Report
set channel [open $build_dir/eco_swaps.txt]
set swaps [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set lines [lsearch -all -inline -not -glob $swaps "swapped *"]
set swapped [lsearch -all -inline -glob $swaps "swapped *"]
stage_report eco
foreach corner $timing_corners {
    lappend lines [format "%-28s %.1f" after_setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]]
    lappend lines [format "%-28s %.1f" after_hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]]
}
lappend lines [format "%-28s %d" eco_swapped_cells [llength $swapped]]
set channel [open $build_dir/eco.rpt a]
puts $channel "\nsetup ECO"
puts $channel [join $lines "\n"]
puts $channel [join $swapped "\n"]
close $channel
puts [join $lines "\n"]
corner_report eco
