# Stage report: area, utilization, cell mix and, once constrained, timing at SS

proc stage_report {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set file $::build_dir/$stage.rpt

    # Cells by kind and flavour
    set counts [dict create cells 0 taps 0 flops 0 clock_gates 0 buffers 0]
    set flavours [dict create]
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(SDF|DFF)} $name]} {
            dict incr counts flops
        } elseif {[string match ICG* $name]} {
            dict incr counts clock_gates
        } elseif {[regexp {^(BUF|HB)} $name]} {
            dict incr counts buffers
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
            dict incr flavours $flavour
        }
    }

    set channel [open $file w]
    puts $channel "stage          $stage"
    dict for {kind count} $counts {
        puts $channel [format "%-14s %d" $kind $count]
    }
    puts $channel [format "cell_area_um2  %.1f" $cell_area]
    puts $channel [format "core_area_um2  %.1f" $core_area]
    puts $channel [format "utilization    %.2f%% (cells without taps)" [expr {100.0 * $cell_area / $core_area}]]
    puts $channel [format "with_taps      %.2f%%" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
    foreach flavour [lsort [dict keys $flavours]] {
        set share [expr {100.0 * [dict get $flavours $flavour] / [dict get $counts cells]}]
        puts $channel [format "vt_%-11s %.1f%%" $flavour $share]
    }

    # Timing
    if {[llength [all_clocks]] > 0} {
        puts $channel [format "setup_wns_ps   %.1f" [sta::worst_slack -max]]
        puts $channel [format "setup_tns_ps   %.1f" [sta::total_negative_slack -max]]
        puts $channel [format "hold_wns_ps    %.1f" [sta::worst_slack -min]]
        close $channel
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
        report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $file
        report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $file
    } else {
        close $channel
    }

    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    puts [join [lrange $lines 0 16] "\n"]
}
