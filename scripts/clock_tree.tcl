# Clock insertion delay and skew of gmme_tile or gmme_top at one corner, against the
# specification's limits
#
# Insertion delay is the latency of the rising edge of core_clk from its port to the clock
# pin of a register, with the SDC's derates. The late analysis is held to the limit, and the
# early one is shown beside it. The SDC's driving cell on the clock port is counted, because
# OpenSTA charges its delay to the wire that leaves the port. Skew is the spread of those
# arrivals within one analysis (latest less earliest, late against late and early against
# early), and the larger of the two spreads is held to the limit. Local skew is the largest
# difference between launch and capture arrivals in the late analysis, over the worst setup
# path into each endpoint.
#
# At the top a tile register counts through the tile's clock pin, as the pin's arrival plus
# the tile's own insertion delay from its Liberty model (min and max_clock_tree_path of
# core_clk, derated like a cell). That delay is the same for every copy, so skew across tiles
# is the spread of the 16 pin arrivals. The top's own registers are reported apart.
#
# flow/checks.mk sets the CLOCK_ variables read below. An empty CLOCK_SPEF means parasitics
# estimated from placement, with clock wires at the platform's clock RC, and "global" means
# parasitics estimated from the global route of a database that has one. CLOCK_CASE names
# a bad case, sourced before the measurement.

source flow/common/settings.tcl

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report_file $::env(CLOCK_REPORT)
set clock_name core_clk
set lines {}

proc say {line} {
    lappend ::lines $line
    puts $line
}

# The specification's limits
if {$level eq "tile"} {
    source flow/tile/settings.tcl
    set insertion_limit_ps 350.0
    set skew_limit_ps 80.0
} elseif {$level eq "top"} {
    source flow/top/settings.tcl
    set insertion_limit_ps 595.0
    set skew_limit_ps 100.0
    set tile_liberty $::env(CLOCK_TILE_LIB)
} else {
    error "clock_tree: CLOCK_LEVEL is $level, not tile or top"
}
foreach file [list $database {*}[expr {$spef in {"" global} ? {} : [list $spef]}]] {
    if {![file readable $file]} {
        error "clock_tree: cannot read $file"
    }
}

# Liberty of the corner
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
if {$level eq "top"} {
    read_liberty $sram_liberty
    read_liberty $tile_liberty
}

# Design, parasitics and the functional SDC with the tree built
read_db $database
set ::clock_tree_built 1
if {$spef eq "" || $spef eq "global"} {
    source $rc_script
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    if {$spef eq "global"} {
        estimate_parasitics -global_routing
        set parasitics "estimated from the global route"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement, clock wires at the platform's clock RC"
    }
    read_sdc $sdc_func
} else {
    read_sdc $sdc_func
    read_spef $spef
    set parasitics $spef
}

set case [expr {[info exists ::env(CLOCK_CASE)] ? $::env(CLOCK_CASE) : ""}]
if {$case ne ""} {
    source $case
}

# Clock and derates
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    error "clock_tree: the SDC defines no $clock_name"
}
if {![get_property $clock is_propagated]} {
    error "clock_tree: $clock_name is not propagated, so its latencies would be ideal"
}

# write_sdc gives the derates in effect, whatever commands set them.
file mkdir [file dirname $report_file]
set written [file join [file dirname $report_file] clock_tree_${level}_$corner.sdc]
write_sdc $written
set channel [open $written]
set derate [dict create early 1.0 late 1.0]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_timing_derate (?:-cell_delay )?-(early|late) ([0-9.]+)$} $line -> side value]} {
        dict set derate $side $value
    }
}
close $channel
file delete $written

# Active edge of a register's clock pin, by cell
proc active_edge {pin} {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        error "clock_tree: [get_full_name [$pin instance]] has no Liberty cell"
    }
    set key "[$cell name]/[get_property $pin lib_pin_name]"
    if {![info exists ::edge_of($key)]} {
        set ::edge_of($key) ""
        foreach arc_set [$cell timing_arc_sets] {
            if {[[$arc_set from] name] eq [get_property $pin lib_pin_name] && [$arc_set role] eq "Reg Clk to Q"} {
                set ::edge_of($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
                break
            }
        }
    }
    if {$::edge_of($key) eq ""} {
        error "clock_tree: $key launches nothing"
    }
    return $::edge_of($key)
}

# Arrival in ps of the clock's rising edge at a pin, the latest (max) or earliest (min).
# Paths of another clock or of the falling edge are skipped, and an ideal clock is an error.
proc arrival {pin edge side} {
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name source kind]} {
            continue
        }
        if {$name ne $::clock_name || $source ne "^"} {
            continue
        }
        if {$kind ne "prop"} {
            $paths finish
            error "clock_tree: [get_full_name $pin] sees an ideal $::clock_name"
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
            set best $time
        }
    }
    $paths finish
    if {$best eq ""} {
        error "clock_tree: no rising edge of $::clock_name reaches [get_full_name $pin] on its active edge"
    }
    return $best
}

# Tile insertion delay from the model
proc tree_path {liberty} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "clock_tree: $liberty is not in ps"
    }
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        error "clock_tree: $liberty has no pin core_clk"
    }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set found {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] \
            {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"}]
        if {![regexp $pattern $block -> value]} {
            error "clock_tree: $liberty gives no ${side}_clock_tree_path rise for core_clk"
        }
        dict set found $side $value
    }
    return $found
}

# Arrivals at every register
sta::worst_slack_cmd max
set registers [all_registers -clock $clock_name -clock_pins]
if {![llength $registers]} {
    error "clock_tree: $clock_name reaches no register"
}
set late {}
set early {}
set tiles {}
if {$level eq "top"} {
    set model [tree_path $tile_liberty]
    set tile_late [expr {[dict get $model max] * [dict get $derate late]}]
}
foreach pin $registers {
    set edge [active_edge $pin]
    set name [get_full_name [$pin instance]]
    set pin_late [arrival $pin $edge max]
    set pin_early [arrival $pin $edge min]
    if {$level eq "top" && [get_property [$pin instance] ref_name] eq "gmme_tile"} {
        dict set tiles $name [list $pin_late $pin_early]
        continue
    }
    dict set late $name $pin_late
    dict set early $name $pin_early
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $high $mean [expr {$high - $low}]]
}

proc extreme {arrivals side} {
    set best ""
    dict for {name time} $arrivals {
        if {$best eq "" || ($side eq "max" && $time > [dict get $arrivals $best]) ||
            ($side eq "min" && $time < [dict get $arrivals $best])} {
            set best $name
        }
    }
    return $best
}

# Report
say "clock tree of $design at $corner: $database"
say "parasitics: $parasitics"
if {$case ne ""} {
    say "case: $case"
}
say [format "derates: early %.2f, late %.2f, included in every figure" [dict get $derate early] [dict get $derate late]]
say "insertion: rising edge of $clock_name from its port to the clock pin, in ps"

set own_label [expr {$level eq "tile" ? "registers" : "top registers"}]
say [format "%-22s %8s %8s %8s %8s" group min max mean spread]
foreach {side arrivals} [list late $late early $early] {
    lassign [spread [dict values $arrivals]] low high mean width
    say [format "%-22s %8.1f %8.1f %8.1f %8.1f" "$own_label, $side" $low $high $mean $width]
    set own($side) [list $low $high $mean $width]
}
say "[dict size $late] $own_label, latest [extreme $late max], earliest [extreme $late min] (late)"
say [format "late max less early min: %.1f ps, not held to the skew limit" \
    [expr {[lindex $own(late) 1] - [lindex $own(early) 0]}]]

if {$level eq "top"} {
    if {[dict size $tiles] != 16} {
        error "clock_tree: [dict size $tiles] gmme_tile instances on $clock_name, not 16"
    }
    say [format "tile model: %.1f to %.1f ps from core_clk to its registers, %.1f ps late with the derate" \
        [dict get $model min] [dict get $model max] $tile_late]
    foreach {side index} {late 0 early 1} {
        set pins {}
        dict for {name times} $tiles {
            lappend pins [lindex $times $index]
        }
        lassign [spread $pins] low high mean width
        say [format "%-22s %8.1f %8.1f %8.1f %8.1f" "tile pins, $side" $low $high $mean $width]
        set pin_spread($side) $width
        set pin_high($side) $high
        set pin_low($side) $low
    }
    set tile_low [expr {$pin_low(late) + [dict get $model min] * [dict get $derate late]}]
    set tile_high [expr {$pin_high(late) + $tile_late}]
    say [format "%-22s %8.1f %8.1f %8s %8.1f" "tile registers, late" $tile_low $tile_high - [expr {$tile_high - $tile_low}]]
}

# Local skew on timed register-to-register paths
# At the top a path between two tiles counts at their pins, and a path between a tile and
# a top register is left out, because the model does not say which register inside it is.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set local {}
set count {}
foreach end $ends {
    if {![$end is_check] || [$end is_gated_clock]} {
        continue
    }
    set launch [get_full_name [[get_property $end startpoint] instance]]
    set capture [get_full_name [[get_property $end endpoint] instance]]
    if {$launch eq $capture} {
        continue
    }
    if {[dict exists $late $launch] && [dict exists $late $capture]} {
        set group $own_label
        set skew [expr {abs([dict get $late $capture] - [dict get $late $launch])}]
    } elseif {[dict exists $tiles $launch] && [dict exists $tiles $capture]} {
        set group "tile pins"
        set skew [expr {abs([lindex [dict get $tiles $capture] 0] - [lindex [dict get $tiles $launch] 0])}]
    } else {
        continue
    }
    dict incr count $group
    if {![dict exists $local $group] || $skew > [lindex [dict get $local $group] 0]} {
        dict set local $group [list $skew "$launch to $capture"]
    }
}
if {![dict size $local]} {
    error "clock_tree: no register-to-register path is timed"
}
dict for {group worst} $local {
    lassign $worst skew pair
    say [format "local skew, %s: %.1f ps over %d register-to-register paths (the worst setup path into each endpoint), %s" \
        $group $skew [dict get $count $group] $pair]
}

# Verdict
set failed 0
proc verdict {name ok detail} {
    say "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failed
    }
}

if {$level eq "tile"} {
    set insertion [lindex $own(late) 1]
    verdict insertion [expr {$insertion <= $insertion_limit_ps}] \
        [format "%.1f ps late at %s, limit %.0f ps" $insertion [extreme $late max] $insertion_limit_ps]
    set skew [expr {max([lindex $own(late) 3], [lindex $own(early) 3])}]
    verdict skew [expr {$skew <= $skew_limit_ps}] \
        [format "%.1f ps (late %.1f, early %.1f), limit %.0f ps" $skew [lindex $own(late) 3] [lindex $own(early) 3] $skew_limit_ps]
} else {
    set insertion [expr {max([lindex $own(late) 1], $pin_high(late) + $tile_late)}]
    verdict insertion [expr {$insertion <= $insertion_limit_ps}] \
        [format "%.1f ps late (top registers %.1f, tile registers %.1f + %.1f), limit %.0f ps" \
            $insertion [lindex $own(late) 1] $pin_high(late) $tile_late $insertion_limit_ps]
    set skew [expr {max($pin_spread(late), $pin_spread(early))}]
    verdict tile_skew [expr {$skew <= $skew_limit_ps}] \
        [format "%.1f ps across the 16 tiles (late %.1f, early %.1f), limit %.0f ps" \
            $skew $pin_spread(late) $pin_spread(early) $skew_limit_ps]
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
exit [expr {$failed ? 1 : 0}]
