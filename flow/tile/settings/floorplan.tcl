# gmme_tile settings: floorplan, bands, power grid, pins and regions

# Floorplan
# The die height is a whole number of M6 band periods, and the width a multiple of
# 1.728 um, which keeps sites, M1 to M5 tracks and M7 tracks on the die grid.
set core_utilization 57.0
set aspect_tolerance 0.10
set die_width_step 1.728
set core_margin 1.08
# Free M6 bands
# 8.64 um is 135 M6 tracks and 32 rows. The middle 45 tracks of every period stay free,
# a third of the tracks, in bands of 2.88 um.
set m6_pitch 0.064
set m6_offset 0.016
set band_period 8.64
set band_tracks 45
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
