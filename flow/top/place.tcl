# gmme_top repair, detailed placement and the timing report at SS
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl
source flow/top/tile_inputs.tcl

read_db $build_dir/global.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $place_dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole die, and the weak TIEHI then
# drives both reset synchronizers with a slew of over 3 ns. Each load gets a tie of its own.
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}
estimate_parasitics -placement

# Port buffers and electrical repair
# buffer_ports and repair_design leave alone a port that case analysis holds constant, so
# scan_en would drive its 5,900 pins from the port. The test pins are released for the
# repair and held low again for timing, as the functional SDC holds them.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
buffer_ports -inputs -outputs -buffer_cell [lindex $pass_buffer 0]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin_pct
set_case_analysis 0 $test_pins
buffer_tile_inputs place
estimate_parasitics -placement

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
