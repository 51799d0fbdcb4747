# gmme_tile settings: setup ECO on the routed tile (flow/tile/eco.tcl)

# Threshold swaps on every path below this slack at SS on the extraction
set eco_setup_margin_ps 15
