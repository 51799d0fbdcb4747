# gmme_top hold ECO on the routed database, one mode a round (ECO_MODE=func or shift)
# The func round starts from the detailed route, the shift round from the func round.
# Each round reads the previous round's extracted parasitics and one mode's SDC, adds hold
# buffers where that mode misses (or nearly misses) hold or removal, legalises them with
# every other cell locked, routes the touched nets again and extracts. OpenSTA loads one
# SDC a session, so the two modes take two rounds.
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

set mode $::env(ECO_MODE)
switch -- $mode {
    func {
        set sdc $sdc_func
        set start route
    }
    shift {
        set sdc $sdc_shift
        set start eco_func
    }
    default {
        error "eco: ECO_MODE is func or shift, not $mode"
    }
}
set stage eco_$mode

# ECO settings, here rather than in flow/top/settings.tcl, whose content every stage's
# stamp holds: the flow's own hold margin, and at most 2% new buffers
set eco_hold_margin_ps $hold_margin_ps
set eco_buffer_pct 2

read_corners
source flow/common/report.tcl
read_db $build_dir/$start.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/$start.spef
}
# The SDC places the port budgets at the mean clock arrival, so it is read once the
# extracted parasitics are in.
read_sdc $sdc
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

set lines {}
foreach corner $timing_corners {
    lappend lines [format "%-28s %.1f" before_hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]]
    lappend lines [format "%-28s %.1f" before_setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]]
}

# Every cell placed before the ECO stays where it is
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Hold repair
# New nets have no parasitics until the extraction at the end of the round, so the
# repair sees them without wire and, if anything, adds delay to spare.
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_buffer_pct
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
    }
}
check_placement -verbose

# Nets of every new, moved or resized cell lose their wires and are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set state [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $state} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $changed new or changed cells, $rerouted routed nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/${stage}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build_dir/${stage}_antennas.rpt
if {$violations} {
    write_db $build_dir/${stage}_failed.odb
    error "eco: $violations detailed-route violations after the $mode round"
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

stage_report $stage
foreach corner $timing_corners {
    lappend lines [format "%-28s %.1f" after_hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]]
    lappend lines [format "%-28s %.1f" after_setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]]
}
set channel [open $build_dir/$stage.rpt a]
puts $channel "\n$mode mode ($sdc)"
puts $channel [join $lines "\n"]
puts $channel [format "%-28s %d" drc_violations $violations]
puts $channel [format "%-28s %d" eco_cells $changed]
puts $channel [format "%-28s %d" eco_nets $rerouted]
close $channel
puts [join $lines "\n"]
corner_report $stage
