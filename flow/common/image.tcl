# Layout picture of a database, as boxes for picture.py or by save_image
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

proc emit {channel kind name box} {
    puts $channel [format "%s %s %d %d %d %d" $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {[info exists ::env(IMAGE_BOXES)]} {
    set channel [open $::env(IMAGE_BOXES) w]
    emit $channel die - [$block getDieArea]
    emit $channel core - [$block getCoreArea]
    foreach obstruction [$block getObstructions] {
        emit $channel blockage [[[$obstruction getBBox] getTechLayer] getName] [$obstruction getBBox]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                    emit $channel strap [$net getName] $box
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                emit $channel pin [$bterm getName] $box
            }
        }
    }
    foreach inst [$block getInsts] {
        emit $channel cell [[$inst getMaster] getName]/[$inst getName] [$inst getBBox]
    }
    close $channel
} else {
    # save_image runs without the GUI here, where display controls are refused, so the
    # rails, M5 straps and vias are deleted from this session's copy instead.
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
    save_image -width 560 $::env(IMAGE_PNG)
}
