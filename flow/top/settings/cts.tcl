# gmme_top settings: clock trees and post-tree repair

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
set clock_vt SL
set clock_buffer BUFx12_ASAP7_75t_$clock_vt
set clock_root_buffer BUFx12_ASAP7_75t_$clock_vt
set clock_trunk_buffer BUFx24_ASAP7_75t_$clock_vt
set clock_buffers [list BUFx12_ASAP7_75t_$clock_vt]
set clock_gate_cell ICGx4_ASAP7_75t_$clock_vt
set sink_cluster_size 16
set sink_cluster_diameter 30
# Leaf buffers under trees the builder left unclustered, bounded as its clusters are
# (16 sinks, 30 um across, which is up to about 45 um of width and height), and at the
# pin load of about 16 registers (a clock gate takes as much as five)
set leaf_fanout 16
set leaf_span 45.0
set leaf_load 12.0
set leaf_buffer BUFx6f_ASAP7_75t_$clock_vt
# Leaves of a group are brought within this of its latest one
set leaf_delay_buffer BUFx4f_ASAP7_75t_$clock_vt
set leaf_tolerance_ps 6.0
# Clock wires are buffered at this length on placement estimates, which read them 10 to
# 20% shorter than the global route does, so that the global route's 151 um holds.
set clock_max_wire_length 120
set band_repeater_inset 2.0
set clock_wire_layer M5
# The H-tree's nets get four times the layer's spacing, which leaves two free tracks
# either side on M4 to M7. Their width stays the least, since the kit allows on these
# layers only that or five times it and more.
set htree_ndr_layers {M4 M5 M6 M7}
set htree_ndr_width 1
set htree_ndr_spacing 4
# The half-row nets (from the row buffers to two tiles' clock pins) run 93 of their 99 um
# on M4 along the channel above their row. At the default rule, clk_row_3_half_1 took 11.6
# of its 19.8 fF from signal wires beside it (6.9 fF from one net, 3.9 from a tile's
# scan_in), its tiles' clock edge was 68.8 ps against 48 in the other rows and the 55 ps at
# which the tile's Liberty is written, and Liberty against flat timing missed by 0.6 ps at
# SS (runs/top_signoff_9). They get the same spacing on M4 only, where they run; their
# drops to the tile pins on M5 keep the default rule.
set halfrow_ndr_layers {M4}
set halfrow_ndr_spacing 4
set clock_root_inset 4.0
set clock_trunk_step 100.0
set chain_max 24
# Hold is repaired to 20 ps here, on placement estimates, where the repair is quick. At
# 10 ps most endpoints sat between 10 and 25 ps, and the global route's 25 ps repair then
# took 91 minutes over 7,854 of them for 465 buffers (runs/top_route_5).
set hold_margin_ps 20
# Scan paths between registers of different trees carry most of the hold repair, which
# ran out at the resizer's default of 20% new buffers.
set hold_buffer_pct 40
set tree_setup_margin_ps 10
