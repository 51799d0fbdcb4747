# gmme_tile routing: global route with repair (ROUTE_STEP=global), then detailed route (ROUTE_STEP=detail)
source flow/common/settings.tcl
source flow/tile/settings.tcl
source flow/tile/post_cts.tcl

read_corners
source flow/common/report.tcl

if {$::env(ROUTE_STEP) eq "global"} {
    read_timing $build_dir/cts.odb -placement
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
    pin_access

    # Global route
    # Overflow stops the stage here. The failed routes are kept for the congestion map.
    if {[catch {global_route -congestion_iterations $groute_iterations \
            -congestion_report_file $build_dir/groute_congestion.rpt -verbose} message]} {
        write_db $build_dir/groute_failed.odb
        error "global route: $message"
    }
    estimate_parasitics -global_routing
    close [open $build_dir/groute_before_repair.rpt w]
    corner_report groute_before_repair

    # Repair on global-route parasitics
    repair_design -slew_margin $slew_margin_pct
    repair_timing -setup -setup_margin $tree_setup_margin_ps -repair_tns 100
    repair_timing -hold -hold_margin $groute_hold_margin_ps
    global_route -start_incremental
    join_fences
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_repair.rpt
    check_placement -verbose

    estimate_parasitics -global_routing
    stage_report groute
    corner_report groute
    write_db $build_dir/groute.odb
} else {
    read_timing $build_dir/groute.odb -global_routing

    # Setup gate
    # Detailed routing takes most of the run, so it starts only from a global route that
    # nearly meets setup at SS.
    set wns [sta::worst_slack -max -scene SS]
    if {$wns < $route_setup_floor_ps} {
        error [format "route: setup WNS %.1f ps at SS after global route is below the %.1f ps floor" $wns $route_setup_floor_ps]
    }

    # Detailed route
    detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 \
        -droute_end_iter $droute_end_iteration -verbose 1
    set violations [drt::detailed_route_num_drvs]
    check_antennas -report_file $build_dir/route_antennas.rpt

    # The router's patches go when parasitics are extracted, so the database is written first.
    write_db $build_dir/route.odb
    write_verilog $build_dir/route.v

    # Extracted parasitics, read for each corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/route.spef
    foreach corner $timing_corners {
        read_spef -corner $corner $build_dir/route.spef
    }

    stage_report route
    set channel [open $build_dir/route.rpt a]
    puts $channel [format "\n%-24s %d" drc_violations $violations]
    close $channel
    puts "drc_violations $violations"
    corner_report route
}
