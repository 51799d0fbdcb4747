# gmme_tile setup ECO on the routed database
# Cells on paths that miss setup at SS on the extraction are resized in place, with no new
# buffer, and legalised with every other cell locked. The nets on their pins are routed
# again while every other wire is held as it was, and the tile is extracted again. A routed
# tile with no miss passes through unchanged.
source flow/common/settings.tcl
source flow/tile/settings.tcl
source flow/tile/settings/eco.tcl
source flow/tile/post_cts.tcl
source scripts/eco_wires.tcl

read_corners
source flow/common/report.tcl
read_db $build_dir/route.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
set ::clock_tree_built 1
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/route.spef
}
read_sdc $sdc_func
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

set lines {}
foreach corner $timing_corners {
    lappend lines [format "%-28s %.1f" before_setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]]
    lappend lines [format "%-28s %.1f" before_hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]]
}

# Rounds
# The resizer times the nets that it changes on its own estimate, which read 8.9 ps better
# than the extraction after routing (runs/tile_eco_1), so a round may leave a miss. Each
# round starts from the last one's extraction, until setup at SS meets the target or a
# round changes nothing.
set changed_all {}
set touched_count 0
set written 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$round > 1} {
        foreach corner $timing_corners {
            read_spef -corner $corner $build_dir/eco.spef
        }
    }
    set wns [sta::worst_slack -max -scene SS]
    if {$wns >= $eco_setup_target_ps} {
        break
    }

    # State before the edit
    set before {}
    set signatures {}
    set pins_before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set pins_before [$net getName] [net_pins $net]
        if {[$net getWire] ne "NULL"} {
            dict set signatures [$net getName] [wire_signature [$net getWire]]
        }
    }

    # Resize
    # Sizing and threshold swaps only, so that no net changes its topology and the held wires
    # stay valid. The resizer's own estimate covers the nets that it changes.
    global_route -start_incremental -allow_congestion
    repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
                || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }

    if {![llength $changed]} {
        global_route -end_incremental -allow_congestion
        break
    }

    # Legalise the resized cells alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Touched nets: any pin on a changed cell, or a new set of pins
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    puts "eco: [llength $changed] resized cells, [dict size $touched] touched nets"

    # Detailed route of the touched nets, every other routed net held
    set violations 0
    if {[dict size $touched]} {
        set held {}
        dict for {name signature} $signatures {
            if {![dict exists $touched $name]} {
                dict set held $name [hold_net [$block findNet $name]]
            }
        }
        detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
        set violations [drt::detailed_route_num_drvs]
        dict for {name item} $held {
            release_net [$block findNet $name] $item
        }
    }
    check_antennas -report_file $build_dir/eco_antennas.rpt

    set held_changed 0
    dict for {name signature} $signatures {
        if {[dict exists $touched $name]} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $signature} {
            incr held_changed
            puts "eco: held net $name changed"
        }
    }
    if {$violations || $held_changed} {
        write_db $build_dir/eco_failed.odb
        error "eco: $violations detailed-route violations and $held_changed changed held wires"
    }

    # The router's patches go when parasitics are extracted, so the database is written first.
    write_db $build_dir/eco.odb
    write_verilog $build_dir/eco.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/eco.spef
    foreach corner $timing_corners {
        read_spef -corner $corner $build_dir/eco.spef
    }
    lappend lines [format "%-28s %.1f after %d cells" round_${round}_setup_wns_SS_ps \
        [sta::worst_slack -max -scene SS] [llength $changed]]
    lappend changed_all {*}[lmap inst $changed {list [$inst getName] [lindex [dict get $before [$inst getName]] 2] [[$inst getMaster] getName]}]
    incr touched_count [dict size $touched]
    set written 1
}
if {!$written} {
    write_db $build_dir/eco.odb
    write_verilog $build_dir/eco.v
    file copy -force $build_dir/route.spef $build_dir/eco.spef
}

# Report
stage_report eco
foreach corner $timing_corners {
    lappend lines [format "%-28s %.1f" after_setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]]
    lappend lines [format "%-28s %.1f" after_hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]]
}
lappend lines [format "%-28s %d" eco_resized_cells [llength $changed_all]]
lappend lines [format "%-28s %d" eco_nets $touched_count]
set channel [open $build_dir/eco.rpt a]
puts $channel "\nsetup ECO"
puts $channel [join $lines "\n"]
foreach item $changed_all {
    lassign $item name from to
    puts $channel "resized $name: $from to $to"
}
close $channel
puts [join $lines "\n"]
corner_report eco
