# Bad top settings for check_top_floorplan: channels wider than 10 um, signals on M8 and long chains
source flow/top/settings.tcl
set channel_max 12.0
set max_routing_layer M8
set scan_chain_max 500
