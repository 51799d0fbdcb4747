# Procedures for the gmme_tile stages from the clock tree on

# Liberty at every timing corner
# The kit's RVT FF release of XOR2, XNOR2 and HAxp5 has one extra arc without a
# condition, which OpenSTA reports once per cell as missing at SS (STA-1111). The
# conditional arcs match, so the FF timing of those cells is still the FF library's own.
proc read_corners {} {
    source $::platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib [liberty_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Timing setup of a session on a database with a built tree
# The SDC is read once the parasitics exist, so that the reference register for the port
# budgets is chosen from real clock arrivals.
proc read_timing {database parasitics} {
    read_db $database
    source $::rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::place_dont_use
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
    set ::clock_tree_built 1
    estimate_parasitics $parasitics
    read_sdc $::sdc_func
    set_max_fanout $::max_fanout [current_design]
}

# Fence members
# Clock, hold and repair buffers join no group, and detailed placement would push every
# one that lands in a MAC fence out to a channel. Each ungrouped cell whose centre lies in
# a fence joins that fence's group instead.
proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach fence $fences {
            lassign $fence x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "fences: $joined cells joined the MAC fences"
}

# Registers on port paths
proc port_registers {side} {
    set registers {}
    if {$side eq "out"} {
        set ports [get_ports {a_out_* b_out_* drain_out_* drain_in_ready}]
        set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        foreach end $ends {
            set start [get_property $end startpoint]
            if {[sta::object_type $start] eq "Pin"} {
                lappend registers [get_full_name [$start instance]]
            }
        }
    } else {
        set ports [get_ports {a_in_* b_in_* drain_in_data* drain_in_valid drain_out_ready}]
        set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        foreach end $ends {
            set endpoint [get_property $end endpoint]
            if {[sta::object_type $endpoint] eq "Pin"} {
                lappend registers [get_full_name [$endpoint instance]]
            }
        }
    }
    return [lsort -unique $registers]
}

# Timing and clock figures at each corner, appended to the stage report
proc corner_report {stage} {
    set lines {}
    foreach corner $::timing_corners {
        foreach {name side} {setup max hold min} {
            lappend lines [format "%-24s %.1f" ${name}_wns_${corner}_ps [sta::worst_slack -$side -scene $corner]]
            lappend lines [format "%-24s %.1f" ${name}_tns_${corner}_ps [sta::total_negative_slack -$side -scene $corner]]
        }
    }

    # Clock arrival at every register, midway between early and late
    set arrivals [dict get [::clock_arrival::latencies] core_clk]
    set outputs [port_registers out]
    set inputs [port_registers in]
    foreach corner $::timing_corners {
        set all {}
        set by_name {}
        dict for {pin corners} $arrivals {
            set time [expr {[dict get $corners $corner] * 1e12}]
            lappend all $time
            dict set by_name [get_full_name [$pin instance]] $time
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set minimum [tcl::mathfunc::min {*}$all]
        set maximum [tcl::mathfunc::max {*}$all]
        lappend lines [format "%-24s %.1f (mean %.1f, earliest %.1f, %d registers)" \
            clock_insertion_${corner}_ps $maximum $mean $minimum [llength $all]]
        lappend lines [format "%-24s %.1f" clock_skew_${corner}_ps [expr {$maximum - $minimum}]]
        foreach {label names} [list out $outputs in $inputs] {
            set offsets {}
            foreach name $names {
                if {[dict exists $by_name $name]} {
                    lappend offsets [expr {[dict get $by_name $name] - $mean}]
                }
            }
            lappend lines [format "%-24s %.1f to %.1f (%d registers)" port_${label}_offset_${corner}_ps \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
        }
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
