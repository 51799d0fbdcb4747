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
set route_setup_floor_ps -20
set droute_end_iteration 64
set rcx_rules $platform_dir/rcx_patterns.rules
