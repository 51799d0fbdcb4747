tile_signoff_6: the tile of tile_route_5 (SIGNOFF FAIL, electrical)
===================================================================

``signoff run signoff/gmme_tile.toml --record -j 3`` on the tile of runs/tile_route_5, at
commit 985fbdb (1,318 s, beside the top's stages). 26 groups pass, among them slack (setup
+8.2 ps, hold +11.1 ps), drc, lvs, clocks, ir, gatesim and mutants; power 11.26 mW.
``--record`` wrote the tile's rows of runs/signoff.csv. One fails, in the tool's own words::

    FAIL  electrical   11 of 13 items passed, 376 s
            fail slew/func/SS: 2 pins over; worst b_out_data[17] 0.03024 ns (at most 0.03), b_out_data[16] 0.03018 ns (at most 0.03)
            fail slew/shift/SS: 2 pins over; worst b_out_data[17] 0.03024 ns (at most 0.03), b_out_data[16] 0.03018 ns (at most 0.03)
    SIGNOFF FAIL gmme_tile (not signed off): 26 passed; failed: electrical

Cause: the new 30 ps bound on the outputs (runs/tile_route_5) was met by the tile's repairs
on placement and global-route estimates with no margin, and extraction reads two south
outputs 0.18 and 0.24 ps over it. The fix is in the flow: every ``repair_design`` of the
tile now keeps slews 20% inside their limits (``slew_margin_pct`` in
``flow/tile/settings.tcl``), as the top's do. That rebuilds the tile from placement, which
was not done in this session; the top of runs/top_route_6 is built on this tile's views.
The 40 ps that the top holds each tile input to is not touched by this miss.

The tile signed off before this bound was added (runs/tile_signoff_5).
