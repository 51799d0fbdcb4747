# gmme_top repair, detailed placement and the timing report at SS
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl

read_db $build_dir/global.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell [lindex $pass_buffer 0]
repair_design -max_wire_length $max_wire_length

# Setup repair
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_passes

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/common/report.tcl
stage_report place
write_db $build_dir/place.odb
write_verilog $build_dir/place.v
