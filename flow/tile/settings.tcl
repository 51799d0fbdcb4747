# gmme_tile settings by stage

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

# Placement
# A fanout bound makes the resizer build trees for scan_en and the reset, not chains.
set place_density 0.62
set max_fanout 16
set max_routing_layer M6
set setup_margin_ps 0

# Clock tree
# The tree is estimated on M5, where it is routed, in place of the platform's mean clock
# wire of 51 ohm/um. Setup is repaired at SS and hold at both corners. The hold margin
# covers the 4 to 6 ps that flat timing of the top reads worse than the tile alone, and
# the setup margin what legalization and routing take back.
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_gate_cell ICGx4_ASAP7_75t_$primary_vt
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_buffers [list BUFx12_ASAP7_75t_$primary_vt]
set hold_margin_ps 10
# The global route repairs hold to 18 ps: on runs/tile_route_3 it held +8.8 ps at FF after
# its repair to 10, and extraction then read +4.7 (+3.6 at sign-off, runs/tile_signoff_4),
# which leaves less than the 4 to 6 ps by which flat timing of a top reads a block's hold
# worse than the block alone.
set groute_hold_margin_ps 18
set tree_setup_margin_ps 10

# Routing
# The free M6 bands are routing blockages already, so the adjustment is the platform's
# flat one. Detailed routing starts only within 20 ps of setup at SS on global-route
# parasitics, which read 20 to 45 ps worse than the extracted ones.
set groute_adjustment 0.25
set groute_iterations 50
set route_setup_floor_ps -20
set droute_end_iteration 64
set rcx_rules $platform_dir/rcx_patterns.rules

# Finishing
# Plain fillers only, because the decap cells carry M1 shapes that can break spacing to the
# wires that are already routed. The filler placer matches each gap to its neighbours'
# threshold implant, so every flavour is listed.
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set cell_gds [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
set klayout_template $platform_dir/KLayout/asap7.lyt
set stream_script $::env(FLOW_HOME)/util/def2stream.py
