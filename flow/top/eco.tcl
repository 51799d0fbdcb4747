# gmme_top ECO on the routed database: the register groups' and port registers' clock, then hold one mode a round
# (ECO_MODE=clock, func or shift, each round starting from the one before).
# Each round reads the previous round's extracted parasitics and one mode's SDC, adds hold
# buffers where that mode misses (or nearly misses) hold or removal, legalises them with
# every other cell locked, routes the touched nets again with every other wire held as it
# was, and extracts. OpenSTA loads one SDC a session, so the two modes take two rounds.
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/settings/eco.tcl
source flow/top/corners.tcl
source scripts/eco_wires.tcl

set start_time [clock milliseconds]
set mode $::env(ECO_MODE)
switch -- $mode {
    clock {
        set sdc $sdc_func
        set start route
    }
    func {
        set sdc $sdc_func
        set start eco_clock
    }
    shift {
        set sdc $sdc_shift
        set start eco_func
    }
    default {
        error "eco: ECO_MODE is clock, func or shift, not $mode"
    }
}
set stage eco_$mode

# Inputs and outputs
# ECO_INPUT names the database and parasitics to start from (the path without .odb or
# .spef), ECO_OUTPUT the directory for the results and TILE_VIEWS the tile's views. Each
# defaults to the build directories.
set input $build_dir/$start
if {[info exists ::env(ECO_INPUT)]} {
    set input $::env(ECO_INPUT)
}
if {[info exists ::env(ECO_OUTPUT)]} {
    set build_dir $::env(ECO_OUTPUT)
}
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}

# A round whose detailed route leaves violations beside its new cells starts again once,
# in a session of its own, with those cells moved (below). ECO_ATTEMPT counts the
# attempts and ECO_MOVES names the cells to move.
set attempt 1
if {[info exists ::env(ECO_ATTEMPT)]} {
    set attempt $::env(ECO_ATTEMPT)
}
set movers {}
if {[info exists ::env(ECO_MOVES)]} {
    set channel [open $::env(ECO_MOVES)]
    set movers [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
    close $channel
    if {![llength $movers]} {
        error "eco: $::env(ECO_MOVES) names no cell to move"
    }
}

set step_times {}
set step_start $start_time
proc step_done {name} {
    set now [clock milliseconds]
    lappend ::step_times $name [expr {($now - $::step_start) / 1000.0}]
    set ::step_start $now
}

# Timing
read_corners
source flow/common/report.tcl
read_db $input.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The global router's capacities as in flow/top/route.tcl
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set ::clock_tree_built 1
foreach corner $timing_corners {
    read_spef -corner $corner $input.spef
}
# The SDC places the port budgets at the mean clock arrival, so it is read once the
# extracted parasitics are in.
read_sdc $sdc
set_max_fanout $max_fanout [current_design]
check_clocked_registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lines {}
foreach corner $timing_corners {
    lappend lines [format "%-28s %.1f" before_hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]]
    lappend lines [format "%-28s %.1f" before_setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]]
}
step_done timing

# Hold misses on the extracted view, one corner a session
# The resizer times its hold repair on its own wire estimates, not on the parasitics read
# above. On the top of runs/top_signoff_6 it read a scan input 20 ps better than the
# extraction and left it at -4.2 ps at FF, so this stage lists the endpoints from the
# extraction and buffers them itself. Sign-off times one corner a session, and the port
# budgets follow the corners loaded, so each corner's endpoints come from a session of its
# own (flow/top/hold_list.tcl), both corners side by side. An endpoint keeps its worst slack.
proc hold_misses {margin} {
    set runs {}
    foreach corner $::timing_corners {
        set list $::build_dir/${::stage}_hold_$corner.txt
        set log $::build_dir/logs/${::stage}_hold_$corner.log
        file mkdir [file dirname $log]
        file delete -force $list
        set command [list env HOLD_CORNER=$corner HOLD_INPUT=$::input HOLD_SDC=$::sdc HOLD_MARGIN=$margin \
            HOLD_OUT=$list TILE_VIEWS=$::tile_views [info nameofexecutable] -no_init -no_splash -exit \
            -threads $::eco_list_threads flow/top/hold_list.tcl]
        lappend runs $corner $list $log [open "|$command >& $log" w]
    }
    set misses {}
    foreach {corner list log channel} $runs {
        if {[catch {close $channel} message]} {
            error "eco: the $corner hold list failed ($log): $message"
        }
        if {![file exists $list]} {
            error "eco: the $corner hold list wrote no $list ($log)"
        }
        set source [open $list]
        set lines [lsearch -all -inline -not -exact [split [read $source] "\n"] ""]
        close $source
        foreach line $lines {
            if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                error "eco: unreadable line in $list: $line"
            }
            lassign $line name slack
            set pin [get_pins [string map {[ \\[ ] \\]} $name]]
            if {[llength $pin] != 1} {
                error "eco: $name of the $corner hold list is no single pin here"
            }
            if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
                dict set misses $name [list $pin $slack]
            }
        }
        puts "eco: [llength $lines] endpoints under $margin ps at $corner in a session of its own"
    }
    return $misses
}
set hold_misses {}
if {$mode ne "clock"} {
    set hold_misses [hold_misses $eco_hold_margin_ps]
    puts "eco: [dict size $hold_misses] endpoints under $eco_hold_margin_ps ps of hold on the extracted view"
}

# Cells, pins and wires before the edit
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        dict set signatures [$net getName] [wire_signature [$net getWire]]
    }
}
step_done snapshot

# New cells and cells with a new master or place
proc changed_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name]
                || [dict get $::before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Only the given cells move. Every other placed cell is locked and then placed again.
proc legalise {movers} {
    set moving {}
    foreach inst $movers {
        dict set moving [$inst getName] 1
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            $inst setPlacementStatus PLACED
        }
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The incremental global route destroys the wire of every net it routes again. With
# -allow_congestion it routes only the nets whose pins changed and leaves the nets through
# overflowed cells to the detailed router. It is given at the start too, which covers the
# repair's own updates. A few nets beside the edits can still lose their wires (3 in the
# first functional round on the top of runs/top_signoff_5): those are routed again with
# the touched ones and named. More than lost_limit of them means that the global route
# reworked the design, as in runs/top_eco_1, and the stage stops.
set lost_limit 50
proc end_global_route {} {
    global_route -end_incremental -allow_congestion
    set lost {}
    dict for {name signature} $::signatures {
        if {![dict exists $::touched $name] && [[$::block findNet $name] getWire] eq "NULL"} {
            lappend lost $name
        }
    }
    if {[llength $lost] > $::lost_limit} {
        error "eco: the global route destroyed the wires of [llength $lost] held nets: [lrange $lost 0 9]"
    }
    foreach name $lost {
        dict set ::touched $name [$::block findNet $name]
        puts "eco: held net $name lost its wire in the global route and is routed again"
    }
}

# Edit
# New cells stand back from the core's edge, where the ports' buffers and their hold
# chains crowd and a new cell's pins could not be reached past the held wires.
set core [$block getCoreArea]
set keepout [expr {round($eco_edge_keepout_um * $dbu)}]
proc eco_location {inst} {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$::core xMin] + $::keepout), [$::core xMax] - $::keepout)}]
    set y [expr {min(max($y, [$::core yMin] + $::keepout), [$::core yMax] - $::keepout)}]
    return [list $x $y]
}

# A chain of count new buffers ahead of an instance's input pin
proc buffer_chain {iterm master count prefix} {
    lassign [eco_location [$iterm getInst]] x y
    set previous [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set number $::added
        set buffer [odb::dbInst_create $::block $master ${prefix}_$number]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $::block ${prefix}_net_$number]
        if {$prefix in {eco_clock eco_balance}} {
            $net setSigType CLOCK
        }
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        set previous $net
        incr ::added
    }
    $iterm connect $previous
}

global_route -start_incremental -allow_congestion
set added 0
if {[info exists ::env(ECO_EDIT)]} {
    # A hand edit in place of the repair, for a small change or a test of this stage
    source $::env(ECO_EDIT)
} elseif {$mode eq "clock"} {
    # Register groups against the tiles
    # The tree stage balances each group of the top's registers (core_clk_GROUP, the tree
    # from one root) to the tile registers' mean arrival, on placement estimates of the
    # clock wires. On the routed top of runs/top_signoff_7 those read the groups 38 to 94 ps
    # slow at SS, and the H-tree to the tiles 52 ps slow, with an error that differs from
    # group to group, so that the groups came out of extraction 39 ps ahead of the tiles to
    # 24 ps behind them. None of the clock wire resistances and capacitances tried took
    # the spread of that error below 29 ps (runs/top_clock_balance_1): part of it is
    # routing, such as the H-tree's two nets that run side by side from the centre to the
    # channel above the last tile row and back, with 9.8 fF between them. So each group is
    # balanced again here on the extraction: a group more than half a balance buffer ahead
    # of the tiles gets balance buffers ahead of its root, and one more than half a buffer
    # behind loses links of its balance chain, as far as the chain goes. A group moves only
    # by as much as its registers' setup slack at SS allows, and only so far that the hold
    # round after it can mend what the move takes from hold.
    set balance_master [[ord::get_db] findMaster $eco_balance_buffer]
    proc group_of_pin {iterm} {
        set net [$iterm getNet]
        for {set seen 0} {$seen < 64} {incr seen} {
            if {[regexp {^core_clk_(.+)$} [$net getName] -> group]} {
                return $group
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set inst [$driver getInst]
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
            if {$net eq "NULL"} {
                return ""
            }
        }
        return ""
    }
    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    # The chain of balance links ahead of a group's root, nearest the root first
    proc balance_chain {group} {
        set links {}
        set pin [[$::block findInst clk${group}_root] findITerm A]
        while 1 {
            set net [$pin getNet]
            set driver [[$net getFirstOutput] getInst]
            if {![regexp "^(clk${group}_balance_\\d+|eco_balance_\\d+)\$" [$driver getName]]
                    || [llength [$net getITerms]] != 2} {
                return $links
            }
            lappend links $driver
            set pin [$driver findITerm A]
        }
    }
    proc group_of_cell {cell} {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                return [group_of_pin [sta::sta_to_db_pin $pin]]
            }
        }
        return ""
    }
    # Whether every pin of the list keeps the slack given when the whole group moves. A path
    # that starts and ends at the group's registers moves with it and keeps its slack.
    # Counted as well, the reconstruction's own paths held south_gated 24.9 ps behind the
    # tiles (runs/top_signoff_9).
    proc slack_above {pins property floor group} {
        set min_max [expr {$property eq "slack_max" ? "max" : "min"}]
        foreach pin $pins {
            set slack [get_property $pin $property]
            if {$slack eq "" || $slack eq "INF" || $slack >= $floor} {
                continue
            }
            set through [expr {[get_property $pin direction] eq "output" ? "-through" : "-to"}]
            foreach path_end [find_timing_paths $through $pin -path_delay $min_max -slack_max $floor \
                    -group_path_count 1000 -endpoint_path_count 1000] {
                foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
                    if {[$end is_top_level_port] || [group_of_cell [get_cells -of_objects $end]] ne $group} {
                        return 0
                    }
                }
            }
        }
        return 1
    }

    set all_latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set group_pins {}
    dict for {pin corners} $all_latencies {
        set group [group_of_pin [sta::sta_to_db_pin $pin]]
        if {$group eq ""} {
            error "eco: [get_full_name $pin] hangs from no register group"
        }
        dict lappend group_pins $group $pin
    }
    set tile_mean [mean [lmap pin [tile_clock_pins] {
        expr {[pin_arrival $pin $eco_clock_corner] + [tile_arrival $eco_clock_corner]}}]]
    set shifts {}
    set balance_lines {}
    dict for {group pins} $group_pins {
        set group_mean [mean [lmap pin $pins {expr {[dict get $all_latencies $pin $eco_clock_corner] * 1e12}}]]
        set gap [expr {$tile_mean - $group_mean}]
        set count [expr {min($eco_balance_max, int(round(abs($gap) / $eco_balance_step_ps)))}]
        set chain [balance_chain $group]
        if {$gap < 0} {
            set count [expr {min($count, [llength $chain])}]
        }
        # The registers' outputs launch later and their data inputs capture later, by the
        # step at SS and the fast step at FF, or earlier where the chain is shortened.
        set outputs {}
        set inputs {}
        foreach pin $pins {
            set inst [$pin instance]
            foreach other [get_pins -of_objects $inst] {
                set direction [get_property $other direction]
                if {$direction eq "output"} {
                    lappend outputs $other
                } elseif {$direction eq "input" && ![get_property $other is_clock]} {
                    lappend inputs $other
                }
            }
        }
        set hold_floor [expr {$eco_hold_margin_ps - $eco_hold_chain_max * $eco_hold_buffer_fast_ps}]
        while {$count > 0} {
            set slow [expr {$count * $eco_balance_step_ps}]
            set fast [expr {$count * $eco_balance_step_fast_ps}]
            if {$gap > 0} {
                set fits [expr {[slack_above $outputs slack_max [expr {$slow + $eco_balance_setup_margin_ps}] $group]
                    && [slack_above $inputs slack_min [expr {$hold_floor + $fast}] $group]}]
            } else {
                set fits [expr {[slack_above $inputs slack_max [expr {$slow + $eco_balance_setup_margin_ps}] $group]
                    && [slack_above $outputs slack_min [expr {$hold_floor + $fast}] $group]}]
            }
            if {$fits} {
                break
            }
            incr count -1
        }
        set root_pin [[$block findInst clk${group}_root] findITerm A]
        if {$count > 0 && $gap > 0} {
            foreach item [list [$root_pin getNet] [$root_pin getInst]] {
                $item setDoNotTouch 0
            }
            buffer_chain $root_pin $balance_master $count eco_balance
            dict set shifts $group [expr {$count * $eco_balance_step_ps}]
        } elseif {$count > 0} {
            foreach link [lrange $chain 0 $count-1] {
                set output [[$link findITerm Y] getNet]
                set input [[$link findITerm A] getNet]
                foreach item [list $output $input $link [$root_pin getInst]] {
                    $item setDoNotTouch 0
                }
                $root_pin disconnect
                odb::dbInst_destroy $link
                odb::dbNet_destroy $output
                $root_pin connect $input
            }
            dict set shifts $group [expr {-$count * $eco_balance_step_ps}]
        } else {
            dict set shifts $group 0.0
        }
        set line [format "eco: group %s, %d registers at %.1f ps, %.1f ps from the tiles at %s, chain of %d, %s %d" \
            $group [llength $pins] $group_mean [expr {-$gap}] $eco_clock_corner [llength $chain] \
            [expr {$gap > 0 ? "added" : "removed"}] $count]
        puts $line
        lappend balance_lines [format "%-28s %+.1f %+d" balance_${group}_ps [expr {-$gap}] \
            [expr {$gap > 0 ? $count : -$count}]]
    }
    puts [format "eco: tile registers at %.1f ps at %s" $tile_mean $eco_clock_corner]

    # Registers on port paths must see the clock within 50 ps of the mean arrival at every
    # register (the specification's port skew, 5% of the period). The strips' trees are
    # balanced on placement estimates of the clock wires, whose error differs from group
    # to group (runs/top_signoff_6: the west strip's free group 53 ps early at SS once
    # extracted), so a port register that the extraction puts more than the target ahead
    # of the mean gets delay buffers on its clock pin, if its launch paths can give it.
    set port_registers {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        if {![$pin is_top_level_port]} {
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set pin [get_property $path_end startpoint]
        if {![$pin is_top_level_port]} {
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    # Arrivals after the groups' moves above, as the step predicts them
    lassign [::clock_arrival::measure core_clk] clock_name latencies means
    set moved {}
    dict for {group pins} $group_pins {
        foreach pin $pins {
            dict set moved $pin [dict get $shifts $group]
        }
    }
    set mean [expr {[dict get $means $eco_clock_corner] * 1e12
        + [mean [dict values $moved]]}]
    set master [[ord::get_db] findMaster $eco_clock_buffer]
    set delayed 0
    set early_count 0
    dict for {pin corners} $latencies {
        set name [get_full_name [$pin instance]]
        if {![dict exists $port_registers $name]} {
            continue
        }
        set early [expr {$mean - [dict get $corners $eco_clock_corner] * 1e12 - [dict get $moved $pin]}]
        if {$early <= $eco_port_skew_target_ps} {
            continue
        }
        incr early_count
        set count [expr {int(ceil(($early - $eco_port_skew_target_ps) / $eco_clock_buffer_slow_ps))}]
        set launch [tcl::mathfunc::min {*}[lmap output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            get_property $output slack_max}]]
        set iterm [sta::sta_to_db_pin $pin]
        if {$launch < $count * $eco_clock_buffer_slow_ps * 1.5 + $eco_hold_margin_ps} {
            puts [format "eco: %s left %.1f ps ahead of the mean (launch setup %.1f ps)" $name $early $launch]
            continue
        }
        buffer_chain $iterm $master $count eco_clock
        incr delayed
        puts [format "eco: %s %.1f ps ahead of the mean clock, %d delay buffers" $name $early $count]
    }
    puts [format "eco: mean clock arrival %.1f ps at %s, %d port registers, %d over %.0f ps ahead, %d delayed" \
        $mean $eco_clock_corner [dict size $port_registers] $early_count $eco_port_skew_target_ps $delayed]
} else {
    # A chain of hold buffers ahead of each listed endpoint pin, enough to bring it to the
    # margin at the buffer's fast-corner delay, as long as the pin's setup slack covers the
    # chain at the slow corner. A port, or a pin without that setup slack, is left and named.
    set master [[ord::get_db] findMaster $eco_hold_buffer]
    set buffered 0
    dict for {name entry} $hold_misses {
        lassign $entry pin slack
        set count [expr {int(ceil(($eco_hold_margin_ps - $slack) / $eco_hold_buffer_fast_ps))}]
        set setup [get_property $pin slack_max]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $count > $eco_hold_chain_max
                || $setup < $count * $eco_hold_buffer_slow_ps + $eco_hold_margin_ps} {
            puts [format "eco: %s left at %.1f ps of hold (setup %.1f ps, %d buffers wanted)" $name $slack $setup $count]
            continue
        }
        buffer_chain $iterm $master $count eco_hold_$mode
        incr buffered
    }
    puts "eco: $added hold buffers ahead of $buffered endpoints"
}
step_done edit

# Cells that an earlier attempt left beside a violation stand eco_retry_rows rows further
# towards the core's centre for each attempt made, so that their pins come under other
# tracks. A violation can follow a cell that moved too little: eco_hold_func_11, moved
# eight rows below the north edge, met a clock leaf's net there (runs/top_signoff_11).
foreach name $movers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: $name, to be moved, is not among this round's cells"
    }
    lassign [$inst getLocation] x y
    set step [expr {$eco_retry_rows * ($attempt - 1) * round($row_height * $dbu)}]
    set centre [expr {([$core yMin] + [$core yMax]) / 2}]
    set y [expr {$y < $centre ? $y + $step : $y - $step}]
    $inst setLocation $x $y
    puts "eco: $name moved to $x $y for attempt $attempt"
}
set changed [changed_cells]
legalise $changed
set new_cells 0
foreach inst $changed {
    if {![dict exists $before [$inst getName]]} {
        incr new_cells
    }
}
step_done placement

# Touched nets
# The nets of every new, moved or resized cell, and every net whose pins changed, lose
# their wires and are routed again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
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
dict for {name pins} $pins_before {
    if {[$block findNet $name] eq "NULL"} {
        dict set touched $name NULL
    }
}
set rerouted 0
dict for {name net} $touched {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
end_global_route
puts "eco: [llength $changed] new or changed cells, [dict size $touched] touched nets, $rerouted with wires"
step_done global_route

# Detailed route of the touched nets
# Every other routed net is held while the router runs, so a violation that the router
# cannot mend lies between a touched net and a held one, usually at a new cell placed under
# held wires. The stage then fails and names the new or changed cells beside each one, to
# be moved by hand (ECO_EDIT). A second detailed_route in the same session starts from the
# router's own model of the first, not from the database, so the cells are not moved here.
# A round with nothing to route skips the router, which stops without guides (DRT-0626).
set violations 0
if {[dict size $touched]} {
    set held {}
    dict for {name signature} $signatures {
        if {![dict exists $touched $name]} {
            dict set held $name [hold_net [$block findNet $name]]
        }
    }
    detailed_route -output_drc $build_dir/${stage}_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
    set violations [drt::detailed_route_num_drvs]
    dict for {name item} $held {
        release_net [$block findNet $name] $item
    }
}
step_done detailed_route
set beside {}
if {$violations} {
    set margin [expr {2 * round($row_height * $dbu)}]
    foreach violation [route_violations $build_dir/${stage}_drc.rpt $dbu] {
        lassign $violation sources box
        lassign $box x0 y0 x1 y1
        foreach inst $changed {
            set cell [$inst getBBox]
            if {[$cell xMax] + $margin >= $x0 && [$cell xMin] - $margin <= $x1
                    && [$cell yMax] + $margin >= $y0 && [$cell yMin] - $margin <= $y1} {
                puts "eco: violation of [join $sources] at $box beside [$inst getName] at [$inst getLocation]"
                if {![dict exists $before [$inst getName]]} {
                    dict set beside [$inst getName] 1
                }
            }
        }
    }
}
check_antennas -report_file $build_dir/${stage}_antennas.rpt

# Held wires
set held_changed 0
set held_count 0
dict for {name signature} $signatures {
    if {[dict exists $touched $name]} {
        continue
    }
    incr held_count
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $signature} {
        incr held_changed
        puts "eco: held net $name changed"
    }
}
step_done held_check
if {$held_changed || $violations} {
    write_db $build_dir/${stage}_failed.odb
    # Violations beside new cells: the round starts again from its input in a new session,
    # since a second detailed_route here would start from the router's model of the first.
    # The new cells come out as before, and those beside a violation, with any moved in
    # this attempt, are moved.
    if {!$held_changed && $attempt < $eco_attempts && [dict size $beside]} {
        set moves $build_dir/${stage}_moves_$attempt.txt
        set channel [open $moves w]
        puts $channel [join [lsort -unique [concat $movers [dict keys $beside]]] "\n"]
        close $channel
        puts "eco: attempt $attempt left $violations violations beside [dict size $beside] new cells;\
            the round starts again with them moved ($moves)"
        exec env ECO_ATTEMPT=[expr {$attempt + 1}] ECO_MOVES=$moves [info nameofexecutable] -no_init -no_splash \
            -exit -threads [ord::thread_count] flow/top/eco.tcl >@ stdout 2>@ stderr
        exit 0
    }
    error "eco: $violations detailed-route violations and $held_changed changed held wires after the $mode round"
}

# The router's patches go when parasitics are extracted, so the database is written first.
write_db $build_dir/$stage.odb
write_verilog $build_dir/$stage.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/$stage.spef
}
step_done extraction

# Each register group against the tiles on the new extraction, with what the edit did
if {$mode eq "clock"} {
    lappend lines {*}$balance_lines
    set all_latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set group_times {}
    dict for {pin corners} $all_latencies {
        dict lappend group_times [group_of_pin [sta::sta_to_db_pin $pin]] \
            [expr {[dict get $corners $eco_clock_corner] * 1e12}]
    }
    set tile_mean [mean [lmap pin [tile_clock_pins] {
        expr {[pin_arrival $pin $eco_clock_corner] + [tile_arrival $eco_clock_corner]}}]]
    lappend lines [format "%-28s %.1f" tile_registers_${eco_clock_corner}_ps $tile_mean]
    dict for {group times} $group_times {
        lappend lines [format "%-28s %+.1f" after_${group}_ps [expr {[mean $times] - $tile_mean}]]
    }
}

# Report
stage_report $stage
foreach corner $timing_corners {
    lappend lines [format "%-28s %.1f" after_hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]]
    lappend lines [format "%-28s %.1f" after_setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]]
}
lappend lines [format "%-28s %d" eco_new_cells $new_cells]
lappend lines [format "%-28s %d" eco_changed_cells [expr {[llength $changed] - $new_cells}]]
lappend lines [format "%-28s %d" eco_nets [dict size $touched]]
lappend lines [format "%-28s %d" held_nets $held_count]
lappend lines [format "%-28s %d" held_nets_changed $held_changed]
lappend lines [format "%-28s %d" cells [llength [$block getInsts]]]
lappend lines [format "%-28s %d" nets [llength [$block getNets]]]
lappend lines [format "%-28s %d" drc_violations $violations]
step_done report
foreach {name seconds} $step_times {
    lappend lines [format "%-28s %.0f" time_${name}_s $seconds]
}
lappend lines [format "%-28s %.0f" wall_time_s [expr {([clock milliseconds] - $start_time) / 1000.0}]]
set channel [open $build_dir/$stage.rpt a]
puts $channel "\n$mode mode ($sdc)"
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
corner_report $stage
