top_route_3: SLVT clock trees, derated tile views, through detailed route and GDS
================================================================================

Changes from top_route_1 (commits 6ca8750 and ab89a17):

* The tile's Liberty views take their setup and hold values from the derated timing of
  the tile alone, at a 40 ps edge on the data inputs (stated as their max_transition)
  and 55 ps on the clock (doc/integration.rst, section Tile views). The top was placed
  again on them.
* Every clock buffer and gate of the top is SLVT, the tree builder's sink clusters are
  bounded (16 sinks within 30 um) and it repairs its own long clock nets, and each
  channel between the tiles has a register tree of its own.
* The global route keeps M2 and M3 at adjustments of 0.6 and 0.45 (0.25 elsewhere), and
  the detailed route runs on 8 threads.

Clock trees
-----------

The H-tree reaches the tile pins 41 ps earlier than in top_route_1 on the placement
estimate, and every group of the top's registers was balanced to the tile registers
within 10 ps at SS (the tile registers' mean is 15 ps later than before, since the
views now take the clock at 55 ps)::

    cts: at SS, tile registers 520.9 ps, west_gated 513.0, west_free 514.3, north_gated 516.3,
         north_free 523.1, south_free 513.2, east_free 527.2, grid1_free 529.8, grid2_free 530.1,
         grid3_free 522.8, south_gated 529.7
    [INFO RSZ-0032] Inserted 6582 hold buffers.

The hold repair after the tree added 6,582 buffers (2,584 in top_route_1): the tile
pins' hold values now carry the derates, 7 to 18 ps more at FF.

Global route
------------

No overflow, 5.0% of the resources used; M2 now carries 15.6% of its reduced
capacity::

    M2             1096480        171500           15.64%             0 /  0 /  0
    M3             1771408        154135            8.70%             0 /  0 /  0
    M4             2123887        144854            6.82%             0 /  0 /  0
    M5             1989179         48749            2.45%             0 /  0 /  0
    Total         10622624        530781            5.00%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - clock tree (placement estimate)
     - +10.9
     - +23.2
     - +4.3
   * - global route, before repair
     - -85.4
     - +17.2
     - -11.4
   * - global route, after repair
     - +10.0
     - +24.7
     - +8.3

``make top-clock-check`` on the global route's parasitics (late, with the 5% derate)::

    top registers, late       516.2    656.2    579.7    140.0
    tile pins, late           331.7    340.9    333.8      9.2
    tile registers, late      523.6    591.0        -     67.4
    FAIL insertion: 656.2 ps late (top registers 656.2, tile registers 340.9 + 250.1), limit 595 ps
    PASS tile_skew: 9.2 ps across the 16 tiles (late 9.2, early 9.0), limit 100 ps

The H-tree now takes 332 to 341 ps to the tile pins (375 to 381 in top_route_1), and the
tile registers fit within the limit by 4 ps. The top's own registers do not: behind
the clock gates of the north strip they spread from 530 to 656 ps (top_cts_4 follows
that up), and the sparse free registers of the west and north strips reach 643 and
616 ps.

Detailed route and GDS
----------------------

``make top-route`` on 8 threads took 7,677 s and ended with no violation; its first
pass took 38 minutes and left 7,294 (8,981 in top_route_2)::

    [INFO DRT-0199]   Number of violations = 7294.
    ...
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    route: 7677 s

``make top-final`` (fill, GDS with the tile's GDS merged) took 116 s. On the flow's own
extraction (``route.spef``, read for each corner) the routed top reads::

    setup_wns_SS_ps              32.2
    hold_wns_SS_ps               -6.9
    hold_wns_FF_ps               -5.3
    hold_tns_FF_ps               -10.7
    core_clk_top_SS_ps           381.2 to 497.1, mean 450.5 (5708 registers)
    core_clk_tiles_SS_ps         451.5 to 479.5, mean 466.4 (16 tiles)

41,302 cells (14,158 buffers, 5,788 flops) cover 60.8% of the core; 7.4% of the cells
are SLVT. The extracted clock is far faster than every estimate before it:
``make top-clock-check`` on ``route.spef``::

    top registers, late       406.6    526.7    483.1    120.1
    tile pins, late           249.0    278.2    264.3     29.2
    tile registers, late      440.9    528.3        -     87.3
    PASS insertion: 528.3 ps late (top registers 526.7, tile registers 278.2 + 250.1), limit 595 ps
    PASS tile_skew: 29.2 ps across the 16 tiles (late 29.2, early 26.7), limit 100 ps
    (FF) PASS insertion: 369.2 ps late (top registers 369.2, tile registers 210.4 + 156.4), limit 595 ps
    (FF) PASS tile_skew: 29.0 ps across the 16 tiles (late 29.0, early 25.7), limit 100 ps

The H-tree takes 249 to 278 ps to the tile pins, against 332 to 341 ps on the global
route's estimate; the estimates at placement and global route are pessimistic by 60 to
90 ps on the long M7 spans, and the top's groups, balanced on them, land 16 ps ahead of
the tile registers' mean.

Flat timing
-----------

``make top-flat`` at SS and FF (``final.v`` with ``route.spef`` and the 16 tile
netlists with their SPEF; 500 s and 7.4 GB a flat session, 120 s a model session).
``make top-flat-compare``::

    SS  endpoint  setup  clock   11980       -18.3        -18.3          -0.7  a_ready
    SS  endpoint  setup  bound     188       405.7        272.6        -249.9  scan_out[64]
    SS  endpoint  hold   clock   12001       -43.6        -43.6         +11.4  u_collector...spare_data[7]/D
    SS  crossing  setup  clock    3208        50.0         45.8         -13.6  ...u_tile/drain_out_ready
    SS  crossing  setup  bound     256       366.2        272.6        -249.9  ...u_tile/scan_out[0]
    SS  crossing  hold   clock    3208        65.9         76.9         -14.7  ...u_tile/b_in_data[36]
    FF  crossing  setup  clock    3208       433.5        427.6         -11.6  ...u_tile/drain_out_ready
    FF  crossing  hold   clock    3208        15.0         10.0          -9.7  ...u_tile/b_in_data[58]
    FF  crossing  setup  bound     256       626.0        538.8        -156.3  ...u_tile/scan_out[0]
    384 of 30961 slacks differ by more than 15 ps
    compare_flat: FAIL

Every clocked slack now agrees within 14.7 ps at SS and 11.6 ps at FF, against 53 and
22 ps in top_route_1. The 384 slacks beyond 15 ps are all set_max_delay bounds on the
scan ports (``-ignore_clock_latency`` in the functional SDC), which the model cannot
carry: it folds the tile's insertion delay into its arcs, so those bounds read 156 to
250 ps tighter on the model. The tables are taken with CRPR off; the endpoint misses
they show (setup -18.3 ps, hold -43.6 ps at SS) are the same in both and stand against
sign-off's own timing, which has CRPR (runs/top_signoff_1).

``make top-cross-tile``: 48 of 48 links pass; worst hold 45.9 ps at FF (tile (1, 3) to
(2, 3) on b), worst setup 406.1 ps at SS.
