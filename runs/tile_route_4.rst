tile_route_4: the tile with an 18 ps hold repair at global route
=================================================================

Why: the tile of runs/tile_route_3 held +4.7 ps at FF after detailed route and +3.6 ps at
sign-off (runs/tile_signoff_4), after a repair to 10 ps at global route that itself ended
at +8.8. Flat timing of a top has read hold inside a block 4 to 6 ps worse than the block
alone, so that margin has to stay in the tile. The global route now repairs hold to
``groute_hold_margin_ps`` = 18 (``flow/tile/settings.tcl``); the tree's repair stays at 10.
The build machine had been replaced again, so this run also rebuilt the tile from the
committed files.

``make -k -j2 signoff SIGNOFF_ARGS="--record -j 12"`` from an empty build folder at commit
fc9f61d. Stage times (``build/gmme_tile/logs/times.txt``), on this machine (2.0 GHz, about
2.5 times slower a stage than the last)::

    synth 42 s, floorplan 65 s, global 152 s, place 51 s, cts 161 s, groute 898 s,
    route 2244 s (8 threads), final 15 s, views 7 + 13 + 54 + 55 + 64 s

Figures from the stage reports, against runs/tile_route_3::

                      tile_route_3     tile_route_4
    cells             27,000           28,232
    cell area um2     3,671.8          3,761.6
    utilization       60.40%           61.88%
    groute setup SS   +0.7 ps          +2.9 ps
    groute hold FF    +8.8 ps          +15.1 ps
    route setup SS    +13.4 ps         +8.4 ps
    route hold FF     +4.7 ps          +13.8 ps
    DRC violations    0                0

The detailed route took 6,751, 839 and 541 violations through its first three passes and
ended with none. The 1,232 more cells are hold buffers; they cost 89.8 um2 and 5 ps of
setup at SS.

``make tile-target-checks`` on the final tile::

    PASS insertion: 271.1 ps late at g_row[2].g_column[1].u_mac.accum[8]$_SDFF_PN0_, limit 350 ps
    PASS skew: 29.1 ps (late 29.1, early 27.4), limit 80 ps
    (FF) PASS insertion: 161.6 ps late at b_out_valid$_SDFF_PN0_, limit 350 ps
    (FF) PASS skew: 19.5 ps (late 19.5, early 18.6), limit 80 ps
    operand_latency: 7 passed, 0 failed (2 cycles on every lane and to every MAC, limit 3)
    check_placed tile: 24 passed, 0 failed (SLVT 21.4% of 28,232 cells; 1,032 of 1,215
      M6 tracks carry no metal; 114 pin pairs matched on the LEF)

Layout picture of the final tile: runs/tile_route_4.png (``make tile-image
TILE_IMAGE_STAGE=final``): the eight MAC columns in colour, the nine free M6 bands across.

Decision: this tile replaces the one of runs/tile_route_3; it was signed off in
runs/tile_signoff_5 and its views feed the top.
