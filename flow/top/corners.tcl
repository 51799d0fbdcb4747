# gmme_top procedures for the stages from the clock tree on

# Liberty at every timing corner
# The SRAM has one typical view, read at both corners and derated in the SDC. The tile's
# views come one corner a file, each written in a session of its own. The kit's RVT FF
# release of XOR2 and XNOR2 has one extra arc without a condition (STA-1111).
proc read_corners {} {
    source $::platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib [liberty_files $corner] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::sram_liberty
        read_liberty -corner $corner $::tile_views/gmme_tile_$corner.lib
    }
}

# Mean clock arrival at the tile's own registers, from its views
proc tile_arrival {corner} {
    set channel [open $::tile_views/gmme_tile_clock_$corner.txt]
    set text [read $channel]
    close $channel
    if {![regexp {mean_arrival_ps\s+([-0-9.]+)} $text -> value]} {
        error "no mean_arrival_ps in $::tile_views/gmme_tile_clock_$corner.txt"
    }
    return $value
}

# Timing setup of a session on a database with a built tree
# OpenSTA holds one SDC a session (a multi-mode session lost the port budgets of the
# signoff SDC helper, runs/top_eco_1), so each mode is repaired in a session of its own.
# The functional SDC unless another is named.
proc read_timing {database parasitics {sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::sdc_func
    }
    read_db $database
    source $::rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::place_dont_use
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
    set ::clock_tree_built 1
    estimate_parasitics $parasitics
    read_sdc $sdc
    set_max_fanout $::max_fanout [current_design]
    check_clocked_registers
}

# Every register of the top has its clock's active edge
# A register whose clock pin sees no active edge is left out of every timing check of the
# session. The kit's clock gates passed falls only while held open, which left 5,323 of
# the top's 5,788 registers without a rising clock under the shift SDC
# (runs/top_hold_census_1); the unpacked Liberty now carries the fix (flow/common/liberty.py),
# and this stops a session that would time without them. Clock gates, whose output is a
# clock, and the tiles and SRAMs are no registers here.
proc check_clocked_registers {} {
    sta::worst_slack -max
    set macros [::clock_arrival::macros]
    set count 0
    set missing {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $macros} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        incr count
        if {![dict size [::clock_arrival::at_vertex $vertex $edge 1]]} {
            lappend missing [get_full_name $pin]
        }
    }
    if {!$count} {
        error "no register clock pins in the design"
    }
    if {[llength $missing]} {
        error "[llength $missing] of $count registers see no active clock edge, such as [lrange $missing 0 4]"
    }
    puts "clocks: all $count registers see their active clock edge"
}

# Slack and clock arrivals at each corner
# The top's registers come from the signoff SDC helper, which leaves the tiles out. A tile
# register's arrival is the arrival at its tile's clock pin plus the tile's own mean.
proc corner_report {stage} {
    set lines {}
    foreach corner $::timing_corners {
        foreach {name side} {setup max hold min} {
            lappend lines [format "%-28s %.1f" ${name}_wns_${corner}_ps [sta::worst_slack -$side -scene $corner]]
            lappend lines [format "%-28s %.1f" ${name}_tns_${corner}_ps [sta::total_negative_slack -$side -scene $corner]]
        }
    }
    set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    foreach corner $::timing_corners {
        set own {}
        dict for {pin corners} $arrivals {
            lappend own [expr {[dict get $corners $corner] * 1e12}]
        }
        set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        lappend lines [format "%-28s %.1f to %.1f, mean %.1f (%d registers)" core_clk_top_${corner}_ps \
            [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] $mean [llength $own]]
        set tiles {}
        foreach pin [tile_clock_pins] {
            lappend tiles [expr {[pin_arrival $pin $corner] + [tile_arrival $corner]}]
        }
        lappend lines [format "%-28s %.1f to %.1f, mean %.1f (%d tiles)" core_clk_tiles_${corner}_ps \
            [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] \
            [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}] [llength $tiles]]
    }
    set channel [open $::build_dir/$stage.rpt a]
    puts $channel "\ncorners"
    puts $channel [join $lines "\n"]
    foreach corner $::timing_corners {
        puts $channel "\npaths at $corner"
        close $channel
        report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $::build_dir/$stage.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $::build_dir/$stage.rpt
        set channel [open $::build_dir/$stage.rpt a]
    }
    close $channel
    puts [join $lines "\n"]
}

# The tiles' clock pins
proc tile_clock_pins {} {
    set pins {}
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst ref_name] eq "gmme_tile"} {
            lappend pins [get_pins [get_full_name $inst]/core_clk]
        }
    }
    return $pins
}

# Rising arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin corner} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found core_clk $corner]} {
        error "no core_clk arrival at [get_full_name $pin] at $corner"
    }
    return [expr {[dict get $found core_clk $corner] * 1e12}]
}
