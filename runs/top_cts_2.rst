top_cts_2: the kept clock tree, and the SRAM pins that the router could not reach
===============================================================================

The tree of top_cts_1's try 3 with the clock-gate copies and a hold repair of up to 40%
new buffers closed at the clock-tree stage on the floorplan of top_place_5 (SRAMs turned
R270)::

    cts: u_ingress.u_join_gate.u_icg copied for 134 registers in the west
    cts: at SS, tile registers 547.4 ps, west_gated 546.8, west_free 536.6, north_gated 560.4,
         north_free 545.2, south_free 553.3, east_free 557.7, grid_free 537.3, south_gated 551.9
    setup_wns_SS_ps              1.8
    hold_wns_SS_ps               20.9
    hold_wns_FF_ps               7.9
    core_clk_top_SS_ps           488.1 to 650.1, mean 552.4 (5708 registers)
    core_clk_tiles_SS_ps         544.6 to 550.1, mean 547.4 (16 tiles)

The hold repair added 3,044 buffers, against 8,436 and a stop (RSZ-0060) without the
copies. Two flops of the tile-side group had 357 and 408 ps of clock slew, from wires
that the tree builder left long; the routing stage now starts with repair_clock_nets.

Global routing then stopped in pin access::

    [WARNING DRT-0418] Term u_recon.g_bank\[0\].u_sram.u_ram/rd_out[0] has no pins on routing grid
    [ERROR DRT-0073] No access point for u_recon.g_bank\[0\].u_sram.u_ram/rd_out[0] (fakeram_256x128).

Raising the SRAMs by 32 nm put the pins on the M4 track grid and removed the warnings,
but not the error. The cause is the orientation: the SRAM's pins are 24 nm squares on M4
inside an M4 obstruction that covers the whole macro, and M4 runs east-west, so a pin
can be reached only along M4 from the edge it sits on. Turned R270 that edge faces north.
The floorplan now stands the SRAMs upright (bank 0 MY, bank 1 R0) with the pin edges
facing each other, which needs a south band of 91 um in place of 60 (top_place_6).
