# gmme_top settings: global and detailed routing

# The global route's repairs hold 15 ps. Of the endpoints under 40 ps there, extraction
# read 1% more than 7.9 ps and 0.1% more than 14.1 ps worse at FF (runs/top_route_5,
# scripts/hold_endpoints.tcl). The few left under the flow's 10 ps after extraction go
# to the ECO stage.
set groute_hold_margin_ps 15

# Routing
# Over the tiles only M6 in their free bands and M7 are open, so the layers above M5
# carry the long nets and the clock spans.
set groute_adjustment 0.25
set groute_iterations 50
# Extraction has read setup 22 to 26 ps better than the global route (+10.0 to +32.2 ps
# in top_route_3, +9.4 to +35.8 ps in top_route_5), so a route that starts within 30 ps
# nearly meets setup. top_route_6 stopped at -23.2 ps on its one path across the die.
set route_setup_floor_ps -30
set droute_end_iteration 64
set rcx_rules $platform_dir/rcx_patterns.rules
