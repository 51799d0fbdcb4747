# gmme_tile settings: placement and repair

# Placement
# A fanout bound makes the resizer build trees for scan_en and the reset, not chains.
set place_density 0.62
set max_fanout 16
# Repairs keep slews 20% inside their limits. Met only on estimates, the outputs' 30 ps
# read 30.24 ps on two pins after extraction (runs/tile_signoff_6).
set slew_margin_pct 20
set max_routing_layer M6
set setup_margin_ps 0
