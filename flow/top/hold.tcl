# gmme_top hold after placement at each corner, ideal clocks
source flow/common/settings.tcl
source flow/top/settings.tcl

# Liberty at every corner
# The SRAM has one typical view, read at both corners and derated in the SDC. The kit's
# RVT FF release of XOR2 and XNOR2 has one extra arc without a condition (STA-1111).
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners {*}$hold_corners
foreach corner $hold_corners {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_liberty
    read_liberty -corner $corner $::env(TILE_VIEWS)/gmme_tile_$corner.lib
}

read_db $build_dir/place.odb
read_sdc $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Figures and the worst paths
set lines {}
foreach corner $hold_corners {
    lappend lines [format "hold_wns_%s_ps    %.1f" $corner [sta::worst_slack -min -scene $corner]]
    lappend lines [format "hold_tns_%s_ps    %.1f" $corner [sta::total_negative_slack -min -scene $corner]]
    lappend lines [format "setup_wns_%s_ps   %.1f" $corner [sta::worst_slack -max -scene $corner]]
}
set file $build_dir/place_hold.rpt
set channel [open $file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

foreach corner $hold_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
}
