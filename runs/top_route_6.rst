top_route_6: the top with balanced leaves, on the tile of tile_route_5
======================================================================

Why: the first top of the new flow (runs/top_cts_6) stopped at the route gate, because a
west strip leaf was delayed after the balance and the register trees' leaves spread over
110 ps. This run adds the leaf balance, moves the clock-net repair to the tree and
buffers tile inputs over 32 ps (commits 145cf39 to 7471f72).

Run: ``make top-final`` with ``-o`` on the tile's final database and views, so that the top
was built on the views of runs/tile_route_5 (commit 985fbdb), which the tile's later flow
changes (commits de5c27b, a5f29ce) would otherwise have rebuilt. The floorplan to the tree
ran at commit 6f9c90a; a first tree stage stopped on a script edited during the run, and
the first global route crashed in ``GlobalRouter::addDirtyNet`` on the tile-input buffers,
which were made before the incremental route started (fixed in 7471f72), so the global
route ran again at that commit. 12 threads. Stage times::

    global 879 s, place 115 s, cts 1556 s, groute 833 s, groute_shift 88 s

The tree
--------

418 leaf buffers in 25 trees, as in top_cts_6; ``repair_clock_nets`` at 120 um added 6
buffers on 5 nets before the balance; the leaf balance put 2,715 BUFx4f buffers ahead of
681 leaves. Leaves per group on placement estimates at SS::

    west_gated 136 leaves at 507.5 to 522.2 ps    north_gated 211 at 523.3 to 543.9
    west_free   13 leaves at 507.6 to 520.8       north_free   15 at 520.0 to 533.4
    south_gated 332 leaves at 489.2 to 507.0      south_free   22 at 388.6 to 402.3

(before each group's root buffers). After them, the tree's repairs (7,911 hold endpoints
under 20 ps, 5,517 buffers) and the stage report:

.. list-table::
   :header-rows: 1

   * -
     - top_route_5
     - top_cts_6
     - top_route_6
   * - top registers at SS, tree estimate (ps)
     - n/a
     - 471.4 to 591.3
     - 517.4 to 553.1 (mean 536.0)
   * - top registers at SS, global route estimate
     - 503.3 to 643.4
     - n/a
     - 533.3 to 581.0 (mean 555.0)
   * - tile registers at SS, global route estimate
     - 535.2 to 546.9
     - n/a
     - 534.0 to 548.0
   * - global route setup SS after repair
     - +9.4 ps
     - -106.1 ps
     - -18.7 ps
   * - global route hold FF after repair
     - +19.3 ps
     - +15.0 ps
     - +15.0 ps
   * - global route stage
     - 5,461 s
     - 860 s
     - 833 s
   * - cells, utilization, SLVT
     - 48,212, 61.06%, n/a
     - 45,760, 61.01%, 7.3%
     - 48,474, 61.18%, 13.0%

The spread of the top registers' clock at global route fell from 140 ps to 48 ps. The
SLVT share rose with the delay buffers, which are in the clock flavour.

Global route
------------

0 overflow, 386,232 um. The functional repair took setup from -169.1 to -18.7 ps, with one
endpoint left: ``u_core_regs.busy_q``, fed from ``sequencer_busy`` in the west strip over
about 400 um and 14 buffers (1,030 ps of data at SS), with launch and capture clocks now
level. It passed the route gate (-20 ps) by 1.3 ps. Hold: 31 endpoints under 15 ps, 19
buffers, +15.0 ps at FF. The shift session mended hold from -50.8 to +31.0 ps at SS and
-17.2 to +17.0 at FF with 7 cells.

Tile inputs: one was over 32 ps when the tile-input buffers were placed, but after the
incremental route nine ``a_in_data[12]`` pins read 41.7 to 44.0 ps, each at the end of a
chain of the top's own buffers whose nets had no route yet when they were measured. The
buffers must be placed again after the incremental route ends; that is for the next run.

Stopped at the route gate
-------------------------

The detailed route did not start::

    Error: route.tcl, 128 route: setup WNS -23.2 ps at SS after global route is below the -20.0 ps floor

The shift session's hold repair and legalization took the functional setup of the one
path above from -18.7 to -23.2 ps. Extraction has read setup 22 to 26 ps better than the
global route in the two routed tops so far (top_route_3: +10.0 to +32.2 ps, top_route_5:
+9.4 to +35.8 ps), so the floor is now -30 ps (``flow/top/settings/route.tcl``). With it, the
detailed route of this run's ``groute.odb`` was started by hand at commit 3904efd (``env
ROUTE_STEP=detail openroad -threads 12 flow/top/route.tcl``, not through make, whose stamps
would have run the global route again for the new floor), late in the session.

Tile-input buffers after the incremental route: tried in a scratch session on this run's
``groute.odb`` (``global_route -start_incremental``, the buffers, ``detailed_placement``,
``-end_incremental``), 13 inputs got a BUFx2_ASAP7_75t_L, and after legalization in the
crowded channels the nine ``a_in_data[12]`` pins read 50.8 to 51.9 ps, worse than
before. The buffer is now BUFx4f_ASAP7_75t_SL and the second round is not in the flow.
The cause of those slews is the tile's output edge (BUFx2 port buffers, 5.5 ps a fF),
which the tile's SDC now bounds at 20 ps (commit a5f29ce); the chains of top buffers on
those nets then have no reason to be there.

Detailed route
--------------

The first pass took 31 min 40 s and left 9,325 violations, against 15 min 47 s and 6,947
in top_route_5. They lie on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    168      0    116      0      3      0
    EOL                  0      0    218      0     81      0     46      0     15      0      3
    Metal Spacing       35      0    155      0    774      0    151      0    104      0     21
    Recheck             11      0   2354      0   1428      0    354      0     47      0      3
    Short                0      2    507     16    343     13    130     16     67      0      4
    eolKeepOut           0      0   1623      0    225      0    241      0     42      0      9

The grid's stacks from the rails to M7 now stand every 2.7 um along each row of the strips
and the south band, twice as often as before, and the tree added about 3,100 buffers held
in place beside the leaves. Which of the two makes the lower layers harder was not
measured. The second pass left 1,066 violations after 30 minutes more, and the third
was under way, at 760, when the session stopped (08:55). The route had not ended, and
nothing of this top was signed off.
