# gmme_tile settings: setup ECO on the routed tile (flow/tile/eco.tcl)

# A round runs while setup at SS on the flow's extraction is below the target. Sign-off
# read the tile 1.9 ps better than that extraction (runs/tile_signoff_9 against
# runs/tile_route_5). The resizer aims above the target by the margin, because it times
# the nets it changes on its own estimate, 8.9 ps better than the extraction after
# routing in runs/tile_eco_1.
set eco_setup_target_ps 5
set eco_setup_margin_ps 15
set eco_rounds 3
set eco_route_iterations 10
