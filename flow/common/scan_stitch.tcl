# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# Every drive of SDFH counts, because the resizer may upsize a scan flop after the swap
set scan_masters [list SDFH*]

proc is_scan_flop {inst} {
    foreach pattern $::scan_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The port that clocks a pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domains $source [list $inst $x $y]
}

# Chains for each domain
# With one domain every scan port serves it. Several domains need scan_chains_by_domain,
# a dict of the clock port and the first and last chain index that it owns.
set chain_count [llength [get_ports scan_in*]]
if {![info exists scan_chains_by_domain]} {
    if {[dict size $domains] != 1} {
        error "scan stitch: domains [dict keys $domains] need scan_chains_by_domain"
    }
    set scan_chains_by_domain [dict create [lindex [dict keys $domains] 0] [list 0 [expr {$chain_count - 1}]]]
}

set band [expr {round($scan_row_band * $dbu)}]
set report {}
dict for {domain flops} $domains {
    lassign [dict get $scan_chains_by_domain $domain] first_chain last_chain
    set chains [expr {$last_chain - $first_chain + 1}]
    set total [llength $flops]
    if {$total > $chains * $scan_chain_max} {
        error "scan stitch: $total flops in $domain need more than $chains chains of $scan_chain_max"
    }

    # One strip of the domain's flops per chain, west to east, so that chain k meets
    # scan_in[k] and scan_out[k] in the gap west of its strip
    set by_x [lsort -integer -index 1 $flops]
    for {set strip 0} {$strip < $chains} {incr strip} {
        set begin [expr {$strip * $total / $chains}]
        set end [expr {($strip + 1) * $total / $chains - 1}]

        # Back-and-forth rows from north to south
        set ordered {}
        set rows [dict create]
        foreach flop [lrange $by_x $begin $end] {
            dict lappend rows [expr {-([lindex $flop 2] / $band)}] $flop
        }
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set members [lsort -integer -index 1 [dict get $rows $row]]
            if {$turn} {
                set members [lreverse $members]
            }
            lappend ordered {*}$members
            set turn [expr {!$turn}]
        }

        # Stitch
        # QN drives the next SI, so every chain inverts once per flop.
        set chain [expr {$first_chain + $strip}]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $previous
        }
        foreach flop $ordered {
            set inst [lindex $flop 0]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
        }

        # Chain output
        # The buffer that carried the tied-off scan_out in the netlist now takes the chain.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set port_net [$scan_out getNet]
        set buffer ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            foreach iterm [$port_net getITerms] {
                $iterm disconnect
            }
            set buffer [odb::dbInst_create $block [$db findMaster [lindex $pass_buffer 0]] "scan_out_buffer_$chain"]
            [$buffer findITerm [lindex $pass_buffer 2]] connect $port_net
            set last [[lindex $ordered end 0] getBBox]
            $buffer setLocation [$last xMin] [$last yMin]
            $buffer setPlacementStatus PLACED
        }
        set input [$buffer findITerm [lindex $pass_buffer 1]]
        $input disconnect
        $input connect $previous
        lappend report [format "chain %2d  %-10s %4d flops" $chain $domain [llength $ordered]]
    }
}

# Ties left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set loaded 1
            }
        }
    }
    if {!$loaded} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

set channel [open $build_dir/scan_chains.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
