# gmme_top clock trees: the core_clk H-tree to the tiles, the register trees and the SRAM clocks
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/tile_inputs.tcl

read_corners
read_db $build_dir/place.odb
read_sdc $sdc_func
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# A clock buffer centred at x y (um), legalized later
set tree_cells {}
proc clock_buffer {name x y input output {master_name ""}} {
    if {$master_name eq ""} {
        set master_name $::clock_buffer
    }
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
        [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::tree_cells $inst
    return $inst
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Regions of the top
# The top's registers lie in the strips around the tile grid and in the south band.
set grid_box [list 1e9 1e9 -1e9 -1e9]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gmme_tile"} {
        set box [$inst getBBox]
        lset grid_box 0 [expr {min([lindex $grid_box 0], [um [$box xMin]])}]
        lset grid_box 1 [expr {min([lindex $grid_box 1], [um [$box yMin]])}]
        lset grid_box 2 [expr {max([lindex $grid_box 2], [um [$box xMax]])}]
        lset grid_box 3 [expr {max([lindex $grid_box 3], [um [$box yMax]])}]
    }
}
lassign $grid_box grid_x0 grid_y0 grid_x1 grid_y1

proc region_of {x y} {
    if {$y > $::grid_y1} {
        return north
    } elseif {$y < $::grid_y0} {
        return south
    } elseif {$x < $::grid_x0} {
        return west
    } elseif {$x > $::grid_x1} {
        return east
    }
    return grid
}

# Clock gate clones
# A gate whose registers lie in more than one region would need one tree across the die
# (the ingress join gate: 390 registers in the west and north strips, 630 to 890 ps).
# Each further region gets a copy of the gate beside its registers, on the same enable.
set core_net [[$block findBTerm core_clk] getNet]
set clones 0
foreach iterm [$core_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set by_region {}
    foreach sink [$gated getITerms] {
        if {[$sink isInputSignal]} {
            dict lappend by_region [region_of {*}[centre $sink]] $sink
        }
    }
    if {[dict size $by_region] < 2} {
        continue
    }
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [dict map {region sinks} $by_region {llength $sinks}]] 0]
    dict for {region sinks} $by_region {
        if {$region eq $largest} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            lassign [centre $sink] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
        $clone setLocation [expr {round($sum_x / [llength $sinks] * $dbu)}] [expr {round($sum_y / [llength $sinks] * $dbu)}]
        $clone setPlacementStatus PLACED
        foreach pin {ENA SE CLK} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block [$gated getName]_$region]
        [$clone findITerm GCLK] connect $clone_net
        foreach sink $sinks {
            $sink disconnect
            $sink connect $clone_net
        }
        puts "cts: [$gate getName] copied for [llength $sinks] registers in the $region"
        incr clones
    }

    # The gate itself moves to the registers that it keeps
    set sinks [dict get $by_region $largest]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [centre $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $gate setLocation [expr {round($sum_x / [llength $sinks] * $dbu)}] [expr {round($sum_y / [llength $sinks] * $dbu)}]
}
puts "cts: $clones clock gate copies"

# core_clk sinks
set port [$block findBTerm core_clk]
set core_net [$port getNet]
set tile_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        error "cts: core_clk is driven by [[$iterm getInst] getName]"
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "gmme_tile"} {
        lappend tile_pins $iterm
    } elseif {$master eq $sram_master} {
        lappend sram_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
puts "cts: core_clk reaches [llength $tile_pins] tiles, [llength $sram_pins] SRAMs and [llength $register_pins] other pins"
if {[llength $tile_pins] != $grid_size * $grid_size || [llength $sram_pins] != 2} {
    error "cts: unexpected core_clk sinks"
}
foreach iterm [concat $tile_pins $sram_pins $register_pins] {
    $iterm disconnect
}

# Tile grid
# Every tile's clock pin sits at the same place on its north edge, so the pins form a
# regular 4 x 4 grid. Buffers can stand only in the horizontal channels and strips, which
# have rows, so each row of tiles is fed along the channel above it.
set columns {}
set rows {}
foreach iterm $tile_pins {
    lassign [centre $iterm] x y
    lappend columns [format %.3f $x]
    lappend rows [format %.3f $y]
}
set columns [lsort -real -unique $columns]
set rows [lsort -real -decreasing -unique $rows]
if {[llength $columns] != $grid_size || [llength $rows] != $grid_size} {
    error "cts: tile clock pins are not on a $grid_size x $grid_size grid: columns $columns rows $rows"
}
set centre_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set half_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
    [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set channel_ys [lmap y $rows {expr {$y + $tile_tree_rise}}]
puts "cts: tile clock pins at x $columns, y $rows"

# Root and trunk
# The port sits in the channel between the second and third tile rows, level with the
# H-tree's centre, so the trunk runs straight along that channel.
set port_x [um [[[lindex [$port getBPins] 0] getBBox] xMin]]
set root_net [clock_net clk_root]
set root_x [expr {$port_x - $clock_root_inset}]
clock_buffer clkroot $root_x [lindex $channel_ys 2] $core_net $root_net $clock_trunk_buffer
set previous $root_net
set trunk_length [expr {$root_x - $centre_x}]
set stages [expr {int(ceil($trunk_length / $clock_trunk_step))}]
for {set stage 1} {$stage < $stages} {incr stage} {
    set net [clock_net clk_trunk_$stage]
    clock_buffer clktrunk_$stage [expr {$root_x - $stage * $trunk_length / $stages}] [lindex $channel_ys 2] $previous $net \
        $clock_trunk_buffer
    set previous $net
}

# H-tree
# The centre feeds the channels above the second and fourth tile rows, 87.7 um up and
# down. Each of those feeds its own row and the row above. The nearer row gets one
# more buffer, which stands in for the longer wire up to the row above.
set centre_net [clock_net clk_htree]
clock_buffer clkhtree $centre_x [lindex $channel_ys 2] $previous $centre_net $clock_trunk_buffer
set regions_net [clock_net clk_regions]
clock_buffer clkregions $centre_x [lindex $channel_ys 2] $previous $regions_net $clock_trunk_buffer
set row_nets {}
foreach {half upper lower} {0 0 1 1 2 3} {
    set half_net [clock_net clk_half_$half]
    clock_buffer clkhalf_$half $centre_x [lindex $channel_ys $lower] $centre_net $half_net $clock_trunk_buffer
    set upper_net [clock_net clk_row_$upper]
    clock_buffer clkrow_$upper $centre_x [lindex $channel_ys $upper] $half_net $upper_net $clock_trunk_buffer
    set balance_net [clock_net clk_balance_$lower]
    clock_buffer clkbalance_$lower $centre_x [lindex $channel_ys $lower] $half_net $balance_net $clock_trunk_buffer
    set lower_net [clock_net clk_row_$lower]
    clock_buffer clkrow_$lower $centre_x [lindex $channel_ys $lower] $balance_net $lower_net $clock_trunk_buffer
    dict set row_nets $upper $upper_net
    dict set row_nets $lower $lower_net
}

# Each row: two half-row buffers, each driving the clock pins of two tiles
foreach iterm $tile_pins {
    lassign [centre $iterm] x y
    set column [lsearch -real $columns [format %.3f $x]]
    set row [lsearch -real $rows [format %.3f $y]]
    dict set pin_at $row,$column $iterm
}
for {set row 0} {$row < $grid_size} {incr row} {
    set y [lindex $channel_ys $row]
    for {set half 0} {$half < 2} {incr half} {
        set half_net [clock_net clk_row_${row}_half_$half]
        clock_buffer clkrow_${row}_half_$half [lindex $half_x $half] $y [dict get $row_nets $row] $half_net
        foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
            [dict get $pin_at $row,$column] connect $half_net
        }
    }
}

# H-tree wire rule
# The lower half's row buffer input (clk_half_1) runs from the channel of the last row back
# up beside the trunk that feeds it (clk_htree). Routed at the default rule, 9.8 of its
# 14.6 fF were coupling to that trunk, and the lower half reached its tiles 15 to 40 ps
# after the upper half (runs/top_clock_balance_1). Every trunk and H-tree net above the
# half-row buffers gets a wider spacing, so that no two of them run close.
set tech [$db getTech]
set htree_widths {}
set htree_spacings {}
foreach layer_name $htree_ndr_layers {
    set layer [$tech findLayer $layer_name]
    lappend htree_widths $layer_name [um [expr {$htree_ndr_width * [$layer getWidth]}]]
    lappend htree_spacings $layer_name [um [expr {$htree_ndr_spacing * [$layer getSpacing]}]]
}
create_ndr -name htree -width $htree_widths -spacing $htree_spacings
set htree_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^clk_(root|trunk_[0-9]+|htree|half_[0-9]|balance_[0-9]|row_[0-9])$} $name]} {
        assign_ndr -ndr htree -net $name
        lappend htree_nets $name
    }
}
puts "cts: rule htree (width x$htree_ndr_width, spacing x$htree_ndr_spacing on $htree_ndr_layers) on [llength $htree_nets] nets: [lsort $htree_nets]"

# Half-row wire rule: wider spacing where the half-row nets run along the channels
set halfrow_widths {}
set halfrow_spacings {}
foreach layer_name $halfrow_ndr_layers {
    set layer [$tech findLayer $layer_name]
    lappend halfrow_widths $layer_name [um [$layer getWidth]]
    lappend halfrow_spacings $layer_name [um [expr {$halfrow_ndr_spacing * [$layer getSpacing]}]]
}
create_ndr -name halfrow -width $halfrow_widths -spacing $halfrow_spacings
set halfrow_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^clk_row_[0-9]+_half_[0-9]+$} $name]} {
        assign_ndr -ndr halfrow -net $name
        lappend halfrow_nets $name
    }
}
if {[llength $halfrow_nets] != 2 * $grid_size} {
    error "cts: rule halfrow found [llength $halfrow_nets] half-row nets, not [expr {2 * $grid_size}]"
}
puts "cts: rule halfrow (spacing x$halfrow_ndr_spacing on $halfrow_ndr_layers) on [llength $halfrow_nets] nets: [lsort $halfrow_nets]"

# Register regions
# A tree over all of the top's registers from the centre took eight levels, so each
# region gets a tree of its own from a root at its sinks' centroid. The registers beside
# the tiles form a region in each channel, rooted in that channel.
set region_pins {}
foreach iterm $register_pins {
    lassign [centre $iterm] x y
    set region [region_of $x $y]
    # Registers between the tiles (the tiles' reset copies) stand in the channels. One tree
    # over all of them ran 300 um leaves over the tiles, so each channel gets a tree of its own.
    if {$region eq "grid"} {
        set nearest 0
        for {set channel 1} {$channel < $grid_size} {incr channel} {
            if {abs($y - [lindex $channel_ys $channel]) < abs($y - [lindex $channel_ys $nearest])} {
                set nearest $channel
            }
        }
        set region grid$nearest
    }
    # Clock gates get a root of their own beside the region's, so that the gated
    # registers behind them can be balanced apart from the free ones.
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend region_pins ${region}_gated $iterm
    } else {
        dict lappend region_pins ${region}_free $iterm
    }
}

# Each region's root is reached from the centre along the channels, with a repeater at
# every channel crossed on the way up or down and at most every trunk step along one.
# Repeater points from the centre to a region's root: along the centre channel and then
# up or down the strip for the west and east, through the channels above the tile rows
# and then along the strip or band for the north and south
# The last hop of the spacing may carry a jog of up to half a step as well (extra), which
# the step count must include: west_gated's last hop came to 121 um against the clock-net
# repair's 120, and the repair cannot buffer a held hop net (RSZ-3006, runs/top_signoff_11).
proc spaced {x0 y0 x1 y1 {extra 0.0}} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0) + $extra}]
    set steps [expr {max(1, int(ceil($length / $::clock_trunk_step)))}]
    set points {}
    for {set step 1} {$step < $steps} {incr step} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    }
    return $points
}

proc region_path {region root_x root_y} {
    set x $::centre_x
    set y [lindex $::channel_ys 2]
    if {$region eq "east"} {
        set x $::root_x
    }
    set points {}
    switch $region {
        west - east {
            set jog [expr {abs($root_y - $y)}]
            if {$jog > $::clock_trunk_step / 2} {
                set jog 0.0
            }
            set points [spaced $x $y $root_x $y $jog]
            if {abs($root_y - $y) > $::clock_trunk_step / 2} {
                lappend points [list $root_x $y]
                lappend points {*}[spaced $root_x $y $root_x $root_y]
            }
        }
        north {
            lappend points [list $x [lindex $::channel_ys 1]] [list $x [lindex $::channel_ys 0]]
            lappend points {*}[spaced $x [lindex $::channel_ys 0] $root_x [lindex $::channel_ys 0]]
        }
        south {
            # The hop nets are held from the clock-net repair, and the vertical channels
            # have no rows, so a drop to the band's root longer than the repair's wire
            # limit gets a repeater in the band's top row.
            set channel_y [lindex $::channel_ys 3]
            lappend points [list $x $channel_y]
            if {$channel_y - $root_y > $::clock_max_wire_length} {
                lappend points [list $x [expr {$::grid_y0 - $::band_repeater_inset}]]
            }
            lappend points [list $x $root_y]
            lappend points {*}[spaced $x $root_y $root_x $root_y]
        }
        default {
            # A channel between the tiles: a repeater at each channel passed, then along it
            set channel [string range $region 4 end]
            set step [expr {$channel > 2 ? 1 : -1}]
            for {set passed [expr {2 + $step}]} {$passed != $channel + $step} {incr passed $step} {
                lappend points [list $x [lindex $::channel_ys $passed]]
            }
            lappend points {*}[spaced $x $root_y $root_x $root_y]
        }
    }
    return $points
}

set groups [lsort [dict keys $region_pins]]
set region_roots {}
foreach group $groups {
    set region [lindex [split $group _] 0]
    set pins [dict get $region_pins $group]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set group_x [expr {$sum_x / [llength $pins]}]
    set group_y [expr {$sum_y / [llength $pins]}]
    if {[string match grid* $region]} {
        set group_y [lindex $channel_ys [string range $region 4 end]]
    }
    set waypoints [region_path $region $group_x $group_y]
    # The east strip is fed from the root at the port. Fed from the trunk ahead of the
    # centre's buffers, the gated groups slowed the trunk by more than they gained.
    if {$region eq "east"} {
        set previous $root_net
    } else {
        set previous $regions_net
    }
    set index 0
    foreach point $waypoints {
        set net [clock_net clk_${group}_hop_$index]
        clock_buffer clk${group}_hop_$index {*}$point $previous $net
        set previous $net
        incr index
    }
    set group_net [clock_net core_clk_$group]
    set driver [clock_buffer clk${group}_root $group_x $group_y $previous $group_net]
    foreach iterm $pins {
        $iterm connect $group_net
    }
    dict set region_roots $group [list $driver $group_net $group_x $group_y]
    puts [format "cts: %s, %d sinks, root at (%.1f, %.1f), %d repeaters" \
        $group [llength $pins] $group_x $group_y [llength $waypoints]]
}
set register_nets [lmap group $groups {lindex [dict get $region_roots $group] 1}]

# Legal places for the hand-built tree, which no later step may move or resize
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
set hand_nets {}
foreach inst $tree_cells {
    set net [[$inst findITerm Y] getNet]
    if {[lsearch $register_nets $net] < 0} {
        lappend hand_nets [$net getName]
    }
}
set_dont_touch [get_cells [lmap inst $tree_cells {$inst getName}]]
set_dont_touch [get_nets $hand_nets]
estimate_parasitics -placement

# Clock gates
# The tree builder takes a clock gate for a macro and builds nothing behind it unless its
# output net is listed, so every gated net is listed. Synthesis leaves ICGx1 in RVT, which
# is swapped for the stronger LVT gate, as in the tile.
set gate_master [$db findMaster $clock_gate_cell]
set clock_nets [lmap net $register_nets {$net getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "cts: [expr {[llength $clock_nets] - [llength $register_nets]}] clock gates"
detailed_placement
estimate_parasitics -placement

set cfg_net [[$block findBTerm cfg_clk] getNet]
lappend clock_nets [$cfg_net getName]
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
    -repair_clock_nets
estimate_parasitics -placement

# Leaf buffers
# On a net of a few dozen sinks the tree builder does not cluster, and its H-tree stops
# at 15 sinks a branch whatever their spread: branch buffers of the strips' trees drove
# registers over 140 um of wire on the lower layers, up to 110 ps of slew at TT and one
# port register 65 ps late (runs/top_signoff_4). The wire's resistance on those layers,
# not the buffer, set the slew, so a leaf bounds its span and its pin load as well as its
# fanout (a clock gate's pin takes 2.3 fF, a register's 0.5). Each sink net of such a
# tree is cut by halves along its longer side until every part meets the bounds, and
# each part gets a leaf buffer at its centre. Every sink net of a tree is cut, even one
# that meets the bounds, so that all its registers stay the same number of buffers deep.
proc sink_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                lassign [centre $iterm] x y
                lappend sinks [list $iterm $x $y [pin_load $iterm]]
            }
        }
        if {[llength $sinks]} {
            lappend found [list $net $sinks]
        }
    }
    return $found
}

proc pin_load {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::pin_loads($key)]} {
        set port [lindex [get_lib_pins */$key] 0]
        if {$port eq ""} {
            error "cts: no Liberty pin for $key"
        }
        set ::pin_loads($key) [get_property $port capacitance]
    }
    return $::pin_loads($key)
}

proc load {sinks} {
    return [tcl::mathop::+ 0.0 {*}[lmap sink $sinks {lindex $sink 3}]]
}

proc over {sinks} {
    lassign [span $sinks] width height
    return [expr {[llength $sinks] > $::leaf_fanout || $width + $height > $::leaf_span
        || [load $sinks] > $::leaf_load}]
}

proc span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $width $height]
}

proc cut_sinks {sinks} {
    if {[llength $sinks] == 1 || ![over $sinks]} {
        return [list $sinks]
    }
    lassign [span $sinks] width height
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cut_sinks [lrange $sorted 0 $half-1]] [cut_sinks [lrange $sorted $half end]]]
}

set leaf_count 0
foreach root $clock_nets {
    set nets [sink_nets [$block findNet $root]]
    set spread 0
    foreach entry $nets {
        if {[over [lindex $entry 1]]} {
            incr spread
        }
    }
    if {!$spread} {
        continue
    }
    set before $leaf_count
    foreach entry $nets {
        lassign $entry net sinks
        foreach part [cut_sinks $sinks] {
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $part {
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            set leaf_net [clock_net clknet_leafcut_$leaf_count]
            set master [$db findMaster $leaf_buffer]
            set inst [odb::dbInst_create $block $master clkbuf_leafcut_$leaf_count]
            $inst setLocation [expr {round($sum_x / [llength $part] * $dbu) - [$master getWidth] / 2}] \
                [expr {round($sum_y / [llength $part] * $dbu) - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $leaf_net
            foreach sink $part {
                [lindex $sink 0] connect $leaf_net
            }
            incr leaf_count
        }
    }
    puts [format "cts: %s, %d of %d sink nets over the bounds, %d leaf buffers" \
        $root $spread [llength $nets] [expr {$leaf_count - $before}]]
}

# Long clock wires
# The strips' trees still span up to 150 um between a branch buffer and its leaves. The
# global route's own repair buffered those wires after the balance, which put one west
# strip leaf 140 ps after an east strip register that it fed (-106 ps of setup at global
# route, runs/top_route_6), so they are buffered here, with margin, before the balance.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_max_wire_length
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# SRAM clocks
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the registers. Each SRAM clock pin instead gets a buffer beside the tree's leaf buffer
# nearest to it, on that leaf's input net. Only leaves of a tree of free registers qualify.
set free_nets {}
foreach group $groups {
    if {[string match *_free $group]} {
        lappend free_nets [lindex [dict get $region_roots $group] 1]
    }
}
proc ungated {inst} {
    set net [[$inst findITerm A] getNet]
    while {[lsearch $::free_nets $net] < 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

set index 0
foreach iterm $sram_pins {
    lassign [centre $iterm] x y
    set best ""
    set best_distance 1e9
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] || [lsearch $tree_cells $inst] >= 0 || ![ungated $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set leaf 0
        foreach sink [$output getITerms] {
            if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            continue
        }
        lassign [centre [$inst findITerm Y]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer for [[$iterm getInst] getName]"
    }
    set sram_net [clock_net clk_sram_$index]
    set sram_buffer [clock_buffer clksram_$index [expr {$x - 2.0}] [expr {$y + 2.0}] \
        [[$best findITerm A] getNet] $sram_net]
    $sram_buffer swapMaster [$best getMaster]
    $iterm connect $sram_net
    puts [format "cts: %s clock beside %s, %.1f um away" [[$iterm getInst] getName] [$best getName] $best_distance]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Balance
# Clocks propagate from here on. Each group's root gets buffers ahead of it until its
# registers reach the tile registers' mean arrival within half a buffer's delay. The
# first buffer gives the step, the rest of the estimate follows at once, and single
# buffers settle the remainder.
set ::clock_tree_built 1
read_sdc $sdc_func
set_max_fanout $max_fanout [current_design]

proc tile_mean {corner} {
    set tiles {}
    foreach pin [tile_clock_pins] {
        lappend tiles [expr {[pin_arrival $pin $corner] + [tile_arrival $corner]}]
    }
    return [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
}

# The group of a register: the root net found upstream through buffers and clock gates
proc group_of {iterm} {
    set net [$iterm getNet]
    set seen 0
    while {![dict exists $::group_by_net $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [incr seen] > 64} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return [dict get $::group_by_net $net]
}

proc group_means {corner} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        set group [group_of [sta::sta_to_db_pin $pin]]
        if {$group eq ""} {
            error "cts: [get_full_name $pin] hangs from no register group"
        }
        dict lappend times $group [expr {[dict get $corners $corner] * 1e12}]
    }
    return [dict map {group values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

set group_by_net {}
foreach group $groups {
    dict set group_by_net [lindex [dict get $region_roots $group] 1] $group
}

proc add_balance {group count} {
    lassign [dict get $::region_roots $group] driver group_net x y
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::balance_count($group)]
        set net [clock_net clk_${group}_balance_$number]
        set input [[$driver findITerm A] getNet]
        unset_dont_touch [get_cells [$driver getName]]
        unset_dont_touch [get_nets [$input getName]]
        [$driver findITerm A] disconnect
        set link [clock_buffer clk${group}_balance_$number $x $y $input $net]
        [$driver findITerm A] connect $net
        set_dont_touch [get_cells [list [$driver getName] [$link getName]]]
        set_dont_touch [get_nets [list [$input getName] [$net getName]]]
    }
    if {$::balance_count($group) > $::chain_max} {
        error "cts: $group needs over $::chain_max balance buffers"
    }
}

proc measure_gaps {} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set means [group_means $::balance_corner]
    return [dict map {group mean} $means {expr {$::target - $mean}}]
}

set balance_corner [lindex $timing_corners 0]
foreach group $groups {
    set balance_count($group) 0
}
sta::worst_slack -max
set target [tile_mean $balance_corner]

# Leaves within a group
# A group's root sets only the mean of its registers. Behind it, clock gates whose trees
# differ in depth, and long strips, left the leaves of one group up to 110 ps apart on
# placement estimates (472 to 584 ps in the west and north strips, runs/top_route_6).
# Every leaf but the group's latest gets buffers ahead of its driver until its registers
# reach the latest leaf's mean within half a buffer's delay. The group's root then brings
# the whole group to the tiles.
proc leaf_means {corner} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "cts: [get_full_name $pin] has no clock driver"
        }
        dict lappend times [[$driver getInst] getName] [expr {[dict get $corners $corner] * 1e12}]
    }
    return [dict map {leaf values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc delay_leaf {name count} {
    set driver [$::block findInst $name]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set pin [$driver findITerm $input]
    lassign [centre $pin] x y
    unset_dont_touch [get_cells [$driver getName]]
    unset_dont_touch [get_nets [[$pin getNet] getName]]
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::leaf_delay_count]
        set net [clock_net clk_leaf_delay_$number]
        set previous [$pin getNet]
        $pin disconnect
        clock_buffer clkleaf_delay_$number $x $y $previous $net $::leaf_delay_buffer
        $pin connect $net
    }
}

set leaf_delay_count 0
set leaf_groups {}
foreach leaf [dict keys [leaf_means $balance_corner]] {
    set driver [$block findInst $leaf]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set group [group_of [$driver findITerm $input]]
    if {$group eq ""} {
        error "cts: leaf $leaf hangs from no register group"
    }
    dict lappend leaf_groups $group $leaf
}
set means [leaf_means $balance_corner]
set lags {}
dict for {group leaves} $leaf_groups {
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {dict get $means $leaf}]]
    foreach leaf $leaves {
        dict set lags $leaf [expr {$latest - [dict get $means $leaf]}]
    }
}
set lagging [lmap leaf [dict keys $lags] {expr {[dict get $lags $leaf] > $leaf_tolerance_ps ? $leaf : [continue]}}]
foreach leaf $lagging {
    delay_leaf $leaf 1
}
estimate_parasitics -placement
sta::worst_slack -max
set after [leaf_means $balance_corner]
set delayed 0
foreach leaf $lagging {
    set step [expr {[dict get $after $leaf] - [dict get $means $leaf]}]
    if {$step < 1.0} {
        error "cts: a leaf delay buffer moved $leaf by [format %.1f $step] ps"
    }
    set count [expr {int(round(([dict get $lags $leaf] - $step) / $step))}]
    if {$count > 0} {
        delay_leaf $leaf $count
    }
}
estimate_parasitics -placement
sta::worst_slack -max
set means [leaf_means $balance_corner]
dict for {group leaves} $leaf_groups {
    set values [lmap leaf $leaves {dict get $means $leaf}]
    puts [format "cts: %s, %d leaves at %.1f to %.1f ps at %s" $group [llength $leaves] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $balance_corner]
}
puts "cts: $leaf_delay_count leaf delay buffers ahead of [llength $lagging] leaves"
set gaps [measure_gaps]
puts "cts: gaps before balance: $gaps"

# First buffer, for the step
set early [lmap group $groups {expr {[dict get $gaps $group] > 0 ? $group : [continue]}}]
foreach group $early {
    add_balance $group 1
}
set after [measure_gaps]
set steps {}
foreach group $early {
    set step [expr {[dict get $gaps $group] - [dict get $after $group]}]
    if {$step < 1.0} {
        error "cts: a balance buffer moved $group by [format %.1f $step] ps"
    }
    dict set steps $group $step
    add_balance $group [expr {max(0, int(round([dict get $after $group] / $step)))}]
}
set gaps [measure_gaps]

# Single buffers for what is left
for {set pass 0} {$pass < 4} {incr pass} {
    set short [lmap group $early {expr {[dict get $gaps $group] > [dict get $steps $group] / 2 ? $group : [continue]}}]
    if {![llength $short]} {
        break
    }
    foreach group $short {
        add_balance $group 1
    }
    set gaps [measure_gaps]
}
foreach group $groups {
    puts [format "cts: %s, %d balance buffers, %.1f ps from the tiles at %s" $group $balance_count($group) \
        [dict get $gaps $group] $balance_corner]
}
foreach corner $timing_corners {
    set line [format "cts: at %s, tile registers %.1f ps" $corner [tile_mean $corner]]
    dict for {group mean} [group_means $corner] {
        append line [format ", %s %.1f" $group $mean]
    }
    puts $line
}
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# Port budgets from the mean arrival
read_sdc $sdc_func
set_max_fanout $max_fanout [current_design]

# Repair at SS and FF
# The test pins are released for the electrical repair, as at placement, since the clock
# gate copies added loads to scan_en.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -slew_margin $slew_margin_pct
set_case_analysis 0 $test_pins
buffer_tile_inputs cts
estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin_ps -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts.odb
write_verilog $build_dir/cts.v

estimate_parasitics -placement
source flow/common/report.tcl
stage_report cts
corner_report cts
