# gmme_tile settings: clock tree and post-tree repair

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
set tree_setup_margin_ps 10
