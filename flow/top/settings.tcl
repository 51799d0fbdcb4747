# gmme_top settings by stage

set design gmme_top
set design_json design.json
if {[info exists ::env(DESIGN_JSON)]} {
    set design_json $::env(DESIGN_JSON)
}
set build_dir build/gmme_top
set sdc_func constraints/gmme_top_func.sdc
set sdc_shift constraints/gmme_top_shift.sdc
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# Synthesis
set abc_delay_ps 850

# Floorplan
# Tile origins sit on a 0.576 um grid in x (M3, M5 and M7 tracks) and 0.192 um in y
# (M4 and M6 tracks), so the tile's pins and free M6 bands land on the top's tracks.
# The channels are the widest multiples of those steps that stay within 10 um.
set grid_size 4
set channel_max 10.0
set origin_step_x 0.576
set origin_step_y 0.192
set west_strip 25.0
set north_strip 25.0
set east_strip 20.0
# The south band holds the two upright SRAMs (84 um tall), 60 um apart.
set south_band 91.0
set core_margin 1.08
set tile_halo 1.08
set sram_halo 2.16
set m4_track_offset 0.012
set m4_track_pitch 0.048
set sram_gap 60.0
set row_min_width 14.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 5.0

# Power grid
# M8 and M9 carry power under the bump pads, M7 joins them to the tiles' M6 pins.
# Each net's straps repeat at the pitch, and the other net's sit halfway between.
# Cut pitches above M6 keep pdngen's via arrays within the kit's cut spacing.
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 12.5
set m9_strap_width 1.6
set m9_strap_pitch 12.5
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Placement
# Units talk across the die (sequencer to collector and registers, 350 um and more),
# so long nets get repeaters at least every 100 um. The fanout bound makes the resizer
# build trees for scan_en, test_mode and the reset copies, as in the tile.
set place_density 0.55
set max_wire_length 100
set max_fanout 16
set max_routing_layer M7
set setup_margin_ps 0
# The reconstruction's deepest stages are beyond repair, so the passes are bounded.
set repair_passes 20

# Hold after placement, with ideal clocks
set hold_corners {SS FF}

# Clock trees
# The H-tree to the tiles is built by hand on BUFx24, with its buffers in the channels
# 5 um above the tiles' clock pins and repeaters at most 100 um apart. Each region of
# the top's registers gets the tree builder's tree from a root of its own, behind at most
# 24 balance buffers. Clock wires are estimated on M5, as in the tile, which reads the
# H-tree's M7 spans a little slow.
# Every clock buffer and gate of the top is SLVT: in LVT the H-tree alone took 375 to 380 ps
# to the tile pins at SS on the global route (runs/top_route_1), against the 360 ps that the
# tile's own 234 ps (derated) leave of the 595 ps limit; SLVT took the same tree to 329 to 333.
# Sink clusters are bounded at 30 um: unbounded, leaves of the strips' trees ran 150 to
# 170 um along the strips, with 180 to 250 ps of slew at their registers.
set timing_corners {SS FF}
set tile_views build/gmme_tile/views
set clock_vt SL
set clock_buffer BUFx12_ASAP7_75t_$clock_vt
set clock_root_buffer BUFx12_ASAP7_75t_$clock_vt
set clock_trunk_buffer BUFx24_ASAP7_75t_$clock_vt
set clock_buffers [list BUFx12_ASAP7_75t_$clock_vt]
set clock_gate_cell ICGx4_ASAP7_75t_$clock_vt
set sink_cluster_size 16
set sink_cluster_diameter 30
set clock_wire_layer M5
set tile_tree_rise 5.0
set clock_root_inset 4.0
set clock_trunk_step 100.0
set chain_max 24
set hold_margin_ps 10
# Scan paths between registers of different trees carry most of the hold repair, which
# ran out at the resizer's default of 20% new buffers.
set hold_buffer_pct 40
set tree_setup_margin_ps 10
# The global route's repairs hold 25 ps: extraction read the worst hold 15.2 ps below
# the global route's estimate (+8.3 to -6.9 ps at SS, runs/top_route_3), and the flow's
# 10 ps margin comes on top.
set groute_hold_margin_ps 25

# Routing
# Over the tiles only M6 in their free bands and M7 are open, so the layers above M5
# carry the long nets and the clock spans.
set groute_adjustment 0.25
set groute_iterations 50
set route_setup_floor_ps -20
set droute_end_iteration 64
set rcx_rules $platform_dir/rcx_patterns.rules

# Finishing
# Plain fillers, in every flavour, as in the tile. The tile's GDS comes from its views,
# and the SRAM is the kit's black box with no layout of its own.
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set cell_gds [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
lappend cell_gds $tile_views/gmme_tile.gds
set gds_allow_empty {^fakeram_256x128$}
set klayout_template $platform_dir/KLayout/asap7.lyt
set stream_script $::env(FLOW_HOME)/util/def2stream.py
