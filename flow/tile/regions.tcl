# MAC fences, row 0 to the north and column 0 to the west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [expr {round($edge_strip_width * $dbu)}]
set band [expr {round($south_band_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / double($step)) * $step}]
}

# MAC owners
# The product and accumulator registers of MAC (i, j) are found by name. A cell belongs to
# that MAC when every register that it feeds is one of the MAC's own. The walk runs back
# from each register's D input and stops at registers, clock gates and ties. A cell reached
# from a second MAC, or from a register outside the MACs, is shared, and so is the cone
# behind it. The shadow bank is left free, to sit between its MAC and its neighbour.
set owner [dict create]

proc drivers_of {inst} {
    set found {}
    foreach input [$inst getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {![regexp {^(SDF|DFF|ICG|TIE)} [[$driver getMaster] getName]]} {
                    lappend found $driver
                }
            }
        }
    }
    return $found
}

proc share_cone {inst} {
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set cell [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set name [$cell getName]
        if {![dict exists $::owner $name] || [dict get $::owner $name] eq "shared"} {
            continue
        }
        dict set ::owner $name shared
        lappend pending {*}[drivers_of $cell]
    }
}

proc claim_cone {register group} {
    set pending [drivers_of $register]
    while {[llength $pending] > 0} {
        set cell [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set name [$cell getName]
        if {[dict exists $::owner $name]} {
            if {[dict get $::owner $name] ni [list $group shared]} {
                share_cone $cell
            }
            continue
        }
        dict set ::owner $name $group
        lappend pending {*}[drivers_of $cell]
    }
}

set others {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $mac_pattern $name -> row column]} {
        claim_cone $inst "$row $column"
    } elseif {![regexp $mac_prefix $name]} {
        lappend others $inst
    }
}
foreach inst $others {
    claim_cone $inst other
}

# Fences
# Global placement honours exclusive fences only, so each fence is smaller than its grid
# cell, and the channels take the shadow bank, the shared operand logic and the repair
# buffers. The east strip and the south band stay outside the grid.
set members [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[is_register $inst] && [regexp $mac_pattern $name -> row column]} {
        dict lappend members "$row $column" $inst
    }
}
dict for {name group} $owner {
    if {$group ni {shared other}} {
        dict lappend members $group [$block findInst $name]
    }
}
set grid_x0 [$core xMin]
set grid_x1 [expr {[$core xMax] - $strip}]
set grid_y0 [expr {[$core yMin] + $strip + $band}]
set grid_y1 [$core yMax]
set rows [llength [lsort -unique [lmap group [dict keys $members] {lindex $group 0}]]]
set columns [llength [lsort -unique [lmap group [dict keys $members] {lindex $group 1}]]]
set cell_width [expr {($grid_x1 - $grid_x0) / double($columns)}]
set cell_height [expr {($grid_y1 - $grid_y0) / double($rows)}]

set fills {}
dict for {group cells} $members {
    lassign $group row column
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set scale [expr {sqrt($area / ($mac_fence_fill / 100.0) / ($cell_width * $cell_height))}]
    if {$scale > 1.0} {
        error "regions: MAC $group needs more than its grid cell at $mac_fence_fill% fill"
    }
    set center_x [expr {$grid_x0 + ($column + 0.5) * $cell_width}]
    set center_y [expr {$grid_y1 - ($row + 0.5) * $cell_height}]
    set half_x [expr {$scale * $cell_width / 2.0}]
    set half_y [expr {$scale * $cell_height / 2.0}]
    set box [list [snap [expr {$center_x - $half_x}] [$core xMin] $site] [snap [expr {$center_y - $half_y}] [$core yMin] $row_step] \
        [snap [expr {$center_x + $half_x}] [$core xMin] $site] [snap [expr {$center_y + $half_y}] [$core yMin] $row_step]]
    lassign $box x0 y0 x1 y1

    set region [odb::dbRegion_create $block "mac_${row}_$column"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set fence [odb::dbGroup_create $region "mac_${row}_$column"]
    foreach inst $cells {
        $fence addInst $inst
    }
    lappend fills [expr {100.0 * $area / (($x1 - $x0) * double($y1 - $y0))}]
}
puts [format "regions: %d MAC fences in a %d x %d grid, %.0f to %.0f%% full" [dict size $members] $rows $columns \
    [tcl::mathfunc::min {*}$fills] [tcl::mathfunc::max {*}$fills]]
