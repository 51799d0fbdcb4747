# gmme_tile views for the top, estimated from the placed tile
source flow/common/settings.tcl
source flow/tile/settings.tcl

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
    read_db $build_dir/place.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]

    # The tile owns M1 to M5 over its whole area and M6 outside the free bands. The band
    # blockages are swapped for their complement, which the abstract then shows as OBS.
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
        odb::dbObstruction_destroy $obstruction
    }
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    set bottom [$die yMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band band_bottom band_top
        if {$band_bottom > $bottom} {
            odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $bottom [$die xMax] $band_bottom
        }
        set bottom $band_top
    }
    if {$bottom < [$die yMax]} {
        odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $bottom [$die xMax] [$die yMax]
    }
    write_abstract_lef $views_dir/$design.lef

    # Threshold implants
    # The abstract lists every implant shape of every cell as OBS, which the top has no use
    # for, so only the OBS of routing and cut layers are kept.
    set kept {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend kept [$layer getName]
        }
    }
    set channel [open $views_dir/$design.lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $views_dir/$design.lef w]
    puts $channel "# $design abstract from flow/tile/views.tcl, an estimate from the placed tile before clock tree and routing"
    set in_obs 0
    set keep 1
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [lindex $words 0] eq "END"} {
            set in_obs 0
            set keep 1
        } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
            set keep [expr {[lindex $words 1] in $kept}]
        }
        if {!$in_obs || $keep} {
            puts $channel $line
        }
    }
    close $channel
} else {
    set corner $::env(VIEW_CORNER)
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [liberty_files $corner] {
        read_liberty $lib
    }
    read_db $build_dir/place.odb
    read_sdc $views_dir/${design}_views.sdc
    source $rc_script
    estimate_parasitics -placement
    set model $views_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model
    set channel [open $model]
    set text [read $channel]
    close $channel
    set channel [open $model w]
    puts $channel "/* $design at $corner from flow/tile/views.tcl, an estimate from the placed tile with ideal clocks */"
    puts -nonewline $channel $text
    close $channel
}
