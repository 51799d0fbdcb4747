# gmme_tile global placement and scan stitching
source flow/common/settings.tcl
source flow/tile/settings.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib [liberty_files SS] {
    read_liberty $lib
}
read_db $build_dir/floorplan.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $place_dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
source flow/common/scan_stitch.tcl

estimate_parasitics -placement
source flow/common/report.tcl
stage_report global
write_db $build_dir/global.odb
write_verilog $build_dir/global.v
