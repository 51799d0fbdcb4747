# Bad tile settings for check_placed: a denser core, M7 routing and narrower free M6 bands

set design gmme_tile
set design_json designs/gmme_tile.json
set build_dir build/gmme_tile
set sdc_func constraints/gmme_tile_func.sdc
set sdc_shift constraints/gmme_tile_shift.sdc

# Synthesis
# ABC reads its own delays about 100 ps short of OpenSTA's at SS, and a target of 850 ps
# left the multipliers and the reducer fold near 950 ps. At 600 ps it stops near 715 ps
# for the same area, with a quarter of the cells in SLVT.
set abc_delay_ps 600

# Floorplan
# The die height is a whole number of M6 band periods, and the width a multiple of
# 1.728 um, which keeps sites, M1 to M5 tracks and M7 tracks on the die grid.
set core_utilization 62.0
set aspect_tolerance 0.10
set die_width_step 1.728
set core_margin 1.08

# Free M6 bands
# 8.64 um is 135 M6 tracks and 32 rows. The middle 45 tracks of every period stay free,
# a third of the tracks, in bands of 2.88 um.
set m6_pitch 0.064
set m6_offset 0.016
set band_period 8.64
set band_tracks 40
set band_start_track 45

# Power grid
# One M6 pair sits in the middle of each strip between two bands.
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_pitch $band_period

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_track_pitch 0.048
set pin_track_offset 0.012
set lane_pin_step 0.24
set fed_clearance 1.2
set pin_length 0.24

# Placement regions
# The east strip and the south band stay outside the MAC grid, for the output registers,
# the reducer and the drain hop. Each MAC fence is sized to this fill of its own cells.
set edge_strip_width 2.7
set south_band_height 5.4
set mac_pattern {^g_row\[([0-9]+)\]\.g_column\[([0-9]+)\]\.u_mac\.(product|accum)}
set mac_prefix {^g_row\[[0-9]+\]\.g_column\[[0-9]+\]\.}
set mac_fence_fill 65.0

# Placement
# A fanout bound makes the resizer build trees for scan_en and the reset, not chains.
set place_density 0.62
set max_fanout 16
set max_routing_layer M7
set setup_margin_ps 0
