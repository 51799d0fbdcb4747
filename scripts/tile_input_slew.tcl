# Transition at every tile input of the routed top, against the tile Liberty's max_transition
#
# openroad scripts/tile_input_slew.tcl with SLEW_DB, SLEW_SPEF, SLEW_SDC and SLEW_CORNER;
# SLEW_CASE names a Tcl file sourced last, which may set limit_ps.
source flow/common/settings.tcl
source flow/top/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set corner $::env(SLEW_CORNER)
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_liberty $sram_liberty
set tile_liberty $tile_views/gmme_tile_$corner.lib
read_liberty $tile_liberty
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_spef $::env(SLEW_SPEF)
read_sdc $::env(SLEW_SDC)

# The limit the tile's Liberty states on its data inputs
set channel [open $tile_liberty]
set limits [regexp -all -inline {max_transition : ([0-9.]+);} [read $channel]]
close $channel
set limits [lsort -unique [lmap {match value} $limits {set value}]]
if {[llength $limits] != 1} {
    error "tile_input_slew: expected one max_transition in $tile_liberty, found [llength $limits]"
}
set limit_ps [lindex $limits 0]
if {[info exists ::env(SLEW_CASE)]} {
    source $::env(SLEW_CASE)
}

# Input pins of every tile, by the edge or source that feeds them
proc group_of {port} {
    switch -glob -- $port {
        a_in_* {return "A, west"}
        b_in_* {return "B, north"}
        drain_in_* {return "drain, north"}
        drain_out_ready {return "drain ready, south"}
        default {return "control and scan, strips"}
    }
}
set worst {}
set count {}
set over 0
set pins 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ne "gmme_tile"} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "core_clk"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "tile_input_slew: no slew at [get_full_name $pin]"
        }
        set group [group_of $port]
        dict incr count $group
        incr pins
        if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slew [get_full_name $pin]]
        }
        if {$slew > $limit_ps} {
            incr over
        }
    }
}
if {$pins < 16} {
    error "tile_input_slew: only $pins tile input pins found"
}
puts [format "tile inputs at %s, %s, limit %.1f ps" $corner [file tail $::env(SLEW_SDC)] $limit_ps]
dict for {group entry} $worst {
    lassign $entry slew pin
    puts [format "  %-26s %5d pins, worst %5.1f ps (margin %5.1f) at %s" $group [dict get $count $group] \
        $slew [expr {$limit_ps - $slew}] $pin]
}
if {$over} {
    puts "FAIL tile_inputs: $over of $pins pins over $limit_ps ps"
    exit 1
}
puts "PASS tile_inputs: $pins pins within $limit_ps ps"
