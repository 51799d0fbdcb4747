# gmme_tile pins, placed from the lane structure

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MAC grid: the core less the east output strip and the south band
set grid_x0 $core_x0
set grid_x1 [expr {$core_x1 - $edge_strip_width}]
set grid_y0 [expr {$core_y0 + $edge_strip_width + $south_band_height}]
set grid_y1 $core_y1

# Ports by name
proc ports_matching {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^${pattern}$" [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

proc bus_width {name} {
    return [llength [ports_matching "$name\\\[\[0-9\]+\\\]"]]
}

proc on_track {value} {
    set step [expr {round(($value - $::pin_track_offset) / $::pin_track_pitch)}]
    return [expr {$::pin_track_offset + $step * $::pin_track_pitch}]
}

# A row of pins centred on a point, one lane step apart
proc spread {center count} {
    set first [expr {$center - ($count - 1) * $::lane_pin_step / 2.0}]
    set places {}
    for {set i 0} {$i < $count} {incr i} {
        lappend places [on_track [expr {$first + $i * $::lane_pin_step}]]
    }
    return $places
}

# Each pair is placed by one call, so that an east pin always has the y and layer of its
# west partner and a south pin the x and layer of its north partner.
proc place_west_east {west east y} {
    set half [expr {$::pin_length / 2.0}]
    set size [list $::pin_length 0.024]
    if {$west ne ""} {
        place_pin -pin_name $west -layer $::pin_layer_horizontal -location [list $half $y] \
            -pin_size $size -force_to_die_boundary
    }
    if {$east ne ""} {
        place_pin -pin_name $east -layer $::pin_layer_horizontal \
            -location [list [expr {$::die_width - $half}] $y] -pin_size $size -force_to_die_boundary
    }
}

proc place_north_south {north south x} {
    set half [expr {$::pin_length / 2.0}]
    set size [list 0.024 $::pin_length]
    if {$north ne ""} {
        place_pin -pin_name $north -layer $::pin_layer_vertical \
            -location [list $x [expr {$::die_height - $half}]] -pin_size $size -force_to_die_boundary
    }
    if {$south ne ""} {
        place_pin -pin_name $south -layer $::pin_layer_vertical -location [list $x $half] \
            -pin_size $size -force_to_die_boundary
    }
}

set rows [expr {[bus_width a_in_data] / 8}]
set columns [expr {[bus_width b_in_data] / 8}]
set chains [bus_width scan_in]

# A lanes, one group of eight per MAC row, row 0 to the north
for {set row 0} {$row < $rows} {incr row} {
    set center [expr {$grid_y1 - ($row + 0.5) * ($grid_y1 - $grid_y0) / $rows}]
    foreach bit {0 1 2 3 4 5 6 7} y [spread $center 8] {
        set index [expr {8 * $row + $bit}]
        place_west_east "a_in_data\[$index\]" "a_out_data\[$index\]" $y
    }
}

# A tags between the middle rows
set tags {}
foreach name {valid first last} {
    lappend tags a_in_$name a_out_$name
}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend tags "a_in_mod\[$bit\]" "a_out_mod\[$bit\]"
}
foreach {west east} $tags y [spread [expr {($grid_y0 + $grid_y1) / 2.0}] [expr {[llength $tags] / 2}]] {
    place_west_east $west $east $y
}

# B lanes, one group of eight per MAC column, column 0 to the west
set group_half [expr {3.5 * $lane_pin_step}]
set centers {}
for {set column 0} {$column < $columns} {incr column} {
    set center [expr {$grid_x0 + ($column + 0.5) * ($grid_x1 - $grid_x0) / $columns}]
    lappend centers $center
    foreach bit {0 1 2 3 4 5 6 7} x [spread $center 8] {
        set index [expr {8 * $column + $bit}]
        place_north_south "b_in_data\[$index\]" "b_out_data\[$index\]" $x
    }
}

# Gaps between the column groups
# Gap g lies west of column g, and gap C east of the last column.
set gaps [list [expr {(0.0 + [lindex $centers 0] - $group_half) / 2.0}]]
for {set column 1} {$column < $columns} {incr column} {
    lappend gaps [expr {([lindex $centers [expr {$column - 1}]] + [lindex $centers $column]) / 2.0}]
}
lappend gaps [expr {([lindex $centers end] + $group_half + $die_width) / 2.0}]

# Matched pins in the end gaps: B valid to the west, the drain hop to the east
place_north_south b_in_valid b_out_valid [on_track [lindex $gaps 0]]
set drain {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend drain "drain_in_data\[$bit\]" "drain_out_data\[$bit\]"
}
lappend drain drain_in_valid drain_out_valid drain_in_ready drain_out_ready
foreach {north south} $drain x [spread [lindex $gaps end] [expr {[llength $drain] / 2}]] {
    place_north_south $north $south $x
}

# Top-fed pins
# Chain k starts and ends in the gap west of its strip of the tile, and the clock, reset,
# row and scan enable sit in the middle gap, clear of every matched pin.
set north_fed [dict create]
set south_fed [dict create]
dict lappend north_fed [expr {$columns / 2}] core_clk core_rst_n scan_en {*}[ports_matching {tile_row\[[0-9]+\]}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set gap [expr {int(floor($chain * $columns / double($chains)))}]
    dict lappend north_fed $gap "scan_in\[$chain\]"
    dict lappend south_fed $gap "scan_out\[$chain\]"
}
foreach {edge fed} [list north $north_fed south $south_fed] {
    dict for {gap names} $fed {
        set center [lindex $gaps $gap]
        if {$gap == 0} {
            set center [expr {$center + $fed_clearance + ([llength $names] - 1) * $lane_pin_step / 2.0}]
        }
        foreach name $names x [spread $center [llength $names]] {
            if {$edge eq "north"} {
                place_north_south $name "" $x
            } else {
                place_north_south "" $name $x
            }
        }
    }
}

# Every port must now be placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        error "pins: [$bterm getName] has no place"
    }
}
