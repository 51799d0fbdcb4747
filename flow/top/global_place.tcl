# gmme_top global placement of the top's own cells and scan stitching
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl

read_db $build_dir/floorplan.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $place_dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
# The tile chains are wired in the RTL to scan ports 0 to 127. The top's core_clk flops
# take the next 15 ports and its cfg_clk flops the last one.
set scan_chains_by_domain [dict create core_clk {128 142} cfg_clk {143 143}]
source flow/common/scan_stitch.tcl

estimate_parasitics -placement
source flow/common/report.tcl
stage_report global
write_db $build_dir/global.odb
write_verilog $build_dir/global.v
