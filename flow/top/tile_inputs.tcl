# Buffers beside the tile inputs
# The resizer holds a net's slew to its driver's limit, so a tile input, whose 40 ps limit
# comes from the tile's Liberty, was left over it at global route: 111 ps at the end of a
# 90 um reset wire and up to 44 ps on nets between tiles (runs/top_cts_6). A tile input over
# the limit less the margin gets a buffer of its own beside the pin.
proc buffer_tile_inputs {stage} {
    set limit [expr {$::tile_input_slew_ps * (1 - $::slew_margin_pct / 100.0)}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach cell [get_cells -filter "ref_name == gmme_tile" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "core_clk"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $limit} {
                continue
            }
            # Just outside the tile, on the side of its pin, where the channel has rows
            set iterm [sta::sta_to_db_pin $pin]
            set box [$iterm getBBox]
            set tile [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set sides [list [expr {$x - [$tile xMin] / $dbu}] [expr {[$tile xMax] / $dbu - $x}] \
                [expr {$y - [$tile yMin] / $dbu}] [expr {[$tile yMax] / $dbu - $y}]]
            switch [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]] {
                0 {set x [expr {[$tile xMin] / $dbu - $::tile_input_offset}]}
                1 {set x [expr {[$tile xMax] / $dbu + $::tile_input_offset}]}
                2 {set y [expr {[$tile yMin] / $dbu - $::tile_input_offset}]}
                3 {set y [expr {[$tile yMax] / $dbu + $::tile_input_offset}]}
            }
            # The buffer is made in the database and legalized by the stage's next
            # detailed placement: insert_buffer legalizes at once and crashes here.
            set block [ord::get_db_block]
            set master [[ord::get_db] findMaster $::tile_input_buffer]
            set buffer [odb::dbInst_create $block $master ${stage}_tile_input_$count]
            $buffer setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
                [expr {round($y * $dbu) - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set net [$iterm getNet]
            set new_net [odb::dbNet_create $block ${stage}_tile_input_net_$count]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $new_net
            $iterm connect $new_net
            incr count
        }
    }
    puts "$stage: $count tile inputs over [format %.1f $limit] ps get a buffer of their own"
}
