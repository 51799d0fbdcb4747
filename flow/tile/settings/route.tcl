# gmme_tile settings: global and detailed routing

# The global route repairs hold to 18 ps: on runs/tile_route_3 it held +8.8 ps at FF after
# its repair to 10, and extraction then read +4.7 (+3.6 at sign-off, runs/tile_signoff_4),
# which leaves less than the 4 to 6 ps by which flat timing of a top reads a block's hold
# worse than the block alone.
set groute_hold_margin_ps 18

# Routing
# The free M6 bands are routing blockages already, so the adjustment is the platform's
# flat one. Detailed routing starts only within 20 ps of setup at SS on global-route
# parasitics, which read 20 to 45 ps worse than the extracted ones.
set groute_adjustment 0.25
set groute_iterations 50
set route_setup_floor_ps -20
set droute_end_iteration 64
set rcx_rules $platform_dir/rcx_patterns.rules
