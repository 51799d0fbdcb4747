# gmme_top settings: placement and repair

# Placement
# Units talk across the die (sequencer to collector and registers, 350 um and more),
# so long nets get repeaters at least every 100 um. The fanout bound makes the resizer
# build trees for scan_en, test_mode and the reset copies, as in the tile.
set place_density 0.55
set max_wire_length 100
# Every repair keeps slews 20% inside their limits. Extraction read tile inputs fed by
# the top's repair buffers up to 40.8 ps against the tiles' 40 ps (runs/top_signoff_4).
set slew_margin_pct 20
# The tile Liberty's max_transition on every data input
set tile_input_slew_ps 40.0
# Buffers beside the tile inputs stand this far out in the channel. BUFx2 in LVT, legalized
# in crowded channels, left nine inputs at 51 ps (runs/top_route_6).
set tile_input_offset 2.0
set tile_input_buffer BUFx4f_ASAP7_75t_SL
set max_fanout 16
set max_routing_layer M7
set setup_margin_ps 0
# The reconstruction's deepest stages are beyond repair, so the passes are bounded.
set repair_passes 20

# Hold after placement, with ideal clocks
set hold_corners {SS FF}
